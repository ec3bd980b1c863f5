// Cuyahoga-NTM neutral-territory import and match unit.
module ntm #(
    parameter LANES = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         aclk,
    input  wire         aresetn,

    input  wire [127:0] twr_data,
    input  wire         twr_valid,
    output wire         twr_ready,

    input  wire [127:0] plt_data,
    input  wire         plt_valid,
    output wire         plt_ready,

    output wire [127:0] exp_data,
    output wire         exp_valid,
    input  wire         exp_ready,

    output wire [255:0] pair_data,
    output wire         pair_valid,
    input  wire         pair_ready,

    input  wire [127:0] frc_data,
    input  wire         frc_valid,
    output wire         frc_ready,

    input  wire [7:0]   s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [7:0]   s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         scan_en,
    // Chains are stitched after placement, so scan_in has no load here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    localparam RING = 64 / LANES;
    localparam RING_W = (RING > 1) ? $clog2(RING) : 1;
    localparam LANE_W = $clog2(LANES);

    assign scan_out = 16'd0;

    // RESETS
    wire reset_n;
    wire reset_n_early;
    wire areset_n;

    reset_pipeline #(
        .STAGES (3)
    ) u_reset_clk (
        .clk           (clk),
        .reset_n_in    (rst_n),
        .reset_n       (reset_n),
        .reset_n_early (reset_n_early)
    );

    // The AXI readies are low at the right edges with the plain reset, so
    // the early tap of the aclk pipeline has no load.
    /* verilator lint_off PINCONNECTEMPTY */
    reset_pipeline #(
        .STAGES (2)
    ) u_reset_aclk (
        .clk           (aclk),
        .reset_n_in    (aresetn),
        .reset_n       (areset_n),
        .reset_n_early ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // CONFIGURATION AND EVENTS
    wire        cfg_enable;
    wire [17:0] cfg_cutoff;
    wire [4:0]  cfg_shift;
    wire [3:0]  cfg_tower_dz_min;
    wire [3:0]  cfg_tower_dz_max;
    wire [3:0]  cfg_plate_dx_min;
    wire [3:0]  cfg_plate_dx_max;
    wire [3:0]  cfg_plate_dy_min;
    wire [3:0]  cfg_plate_dy_max;
    wire        cfg_group_sequence_write;
    wire [15:0] cfg_group_sequence;
    wire        cfg_chunk_sequence_write;
    wire [15:0] cfg_chunk_sequence;

    wire        event_candidate;
    wire        event_stall;
    wire        event_pass;
    wire [1:0]  event_region_miss;
    wire        event_pair;
    wire        event_return;
    wire        event_stray_return;
    wire        event_export;
    wire        issue_idle;
    wire        pair_idle;
    wire        return_idle;
    wire [15:0] next_group_sequence;
    wire [15:0] next_chunk_sequence;

    // IMPORT
    wire [1:0]       bank_free;
    wire [1:0]       set_free;
    wire             load_valid;
    wire [LANES-1:0] load_strobe;
    wire             load_clear;
    wire             load_bank;
    wire [109:0]     load_record;
    wire             load_eligible;
    wire             group_close;
    wire             group_close_bank;
    wire             group_chunk_end;
    wire             fill_write;
    wire             fill_set;
    wire [7:0]       fill_index;
    wire [110:0]     fill_record;
    wire             set_close;
    wire             set_close_set;
    wire [7:0]       set_last_index;
    wire             import_idle;

    import_stage #(
        .LANES (LANES)
    ) u_import (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .rst_n_early       (reset_n_early),
        .twr_data          (twr_data),
        .twr_valid         (twr_valid),
        .twr_ready         (twr_ready),
        .plt_data          (plt_data),
        .plt_valid         (plt_valid),
        .plt_ready         (plt_ready),
        .cfg_enable        (cfg_enable),
        .cfg_tower_dz_min  (cfg_tower_dz_min),
        .cfg_tower_dz_max  (cfg_tower_dz_max),
        .cfg_plate_dx_min  (cfg_plate_dx_min),
        .cfg_plate_dx_max  (cfg_plate_dx_max),
        .cfg_plate_dy_min  (cfg_plate_dy_min),
        .cfg_plate_dy_max  (cfg_plate_dy_max),
        .bank_free         (bank_free),
        .set_free          (set_free),
        .load_valid        (load_valid),
        .load_strobe       (load_strobe),
        .load_clear        (load_clear),
        .load_bank         (load_bank),
        .load_record       (load_record),
        .load_eligible     (load_eligible),
        .group_close       (group_close),
        .group_close_bank  (group_close_bank),
        .group_chunk_end   (group_chunk_end),
        .fill_write        (fill_write),
        .fill_set          (fill_set),
        .fill_index        (fill_index),
        .fill_record       (fill_record),
        .set_close         (set_close),
        .set_close_set     (set_close_set),
        .set_last_index    (set_last_index),
        .event_region_miss (event_region_miss),
        .import_idle       (import_idle)
    );

    // PLATE STORE
    wire         stall;
    wire         read_valid;
    wire         read_set;
    wire         read_bank;
    wire [7:0]   read_index;
    wire         read_end;
    wire         broadcast_valid;
    wire [110:0] broadcast_record;
    wire         broadcast_bank;
    wire         broadcast_set;
    wire [7:0]   broadcast_index;
    wire         broadcast_end;
    wire         pform_read_enable;
    wire         pform_read_set;
    wire [7:0]   pform_read_index;
    wire [109:0] pform_read_data;

    plate_store u_plate_store (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .fill_write        (fill_write),
        .fill_set          (fill_set),
        .fill_index        (fill_index),
        .fill_record       (fill_record),
        .stall             (stall),
        .read_valid        (read_valid),
        .read_set          (read_set),
        .read_bank         (read_bank),
        .read_index        (read_index),
        .read_end          (read_end),
        .broadcast_valid   (broadcast_valid),
        .broadcast_record  (broadcast_record),
        .broadcast_bank    (broadcast_bank),
        .broadcast_set     (broadcast_set),
        .broadcast_index   (broadcast_index),
        .broadcast_end     (broadcast_end),
        .pform_read_enable (pform_read_enable),
        .pform_read_set    (pform_read_set),
        .pform_read_index  (pform_read_index),
        .pform_read_data   (pform_read_data)
    );

    // BROADCAST TREE
    wire [LANES-1:0]    plate_eligible;
    wire [LANES-1:0]    plate_key_positive;
    wire [LANES-1:0]    plate_key_zero;
    wire [LANES*72-1:0] plate_position;
    wire [LANES*20-1:0] plate_id;
    wire [LANES*10-1:0] plate_entry;
    wire                plate_bank_early;
    wire                marker_valid;
    wire                marker_end;
    wire                marker_bank;
    wire [4:0]          lane_shift;
    wire [23:0]         lane_round_mask;
    wire [17:0]         lane_cutoff;

    broadcast_tree #(
        .LANES (LANES)
    ) u_broadcast (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .stall              (stall),
        .broadcast_valid    (broadcast_valid),
        .broadcast_record   (broadcast_record),
        .broadcast_bank     (broadcast_bank),
        .broadcast_set      (broadcast_set),
        .broadcast_index    (broadcast_index),
        .broadcast_end      (broadcast_end),
        .cfg_shift          (cfg_shift),
        .cfg_cutoff         (cfg_cutoff),
        .plate_eligible     (plate_eligible),
        .plate_key_positive (plate_key_positive),
        .plate_key_zero     (plate_key_zero),
        .plate_position     (plate_position),
        .plate_id           (plate_id),
        .plate_entry        (plate_entry),
        .plate_bank_early   (plate_bank_early),
        .marker_valid       (marker_valid),
        .marker_end         (marker_end),
        .marker_bank        (marker_bank),
        .lane_shift         (lane_shift),
        .lane_round_mask    (lane_round_mask),
        .lane_cutoff        (lane_cutoff)
    );

    // MATCH LANES
    wire [LANES-1:0]     lane_hit_valid;
    wire [LANES*10-1:0]  lane_hit_entry;
    wire [LANES-1:0]     lane_hit_pop;
    wire [LANES-1:0]     lane_hit_written;
    wire [LANES-1:0]     lane_nearly_full;
    wire [LANES*220-1:0] lane_bank_record;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            match_lane u_lane (
                .clk                (clk),
                .rst_n              (reset_n),
                .scan_en            (scan_en),
                .stall              (stall),
                .load_valid         (load_valid),
                .load_strobe        (load_strobe[lane]),
                .load_clear         (load_clear),
                .load_bank          (load_bank),
                .load_record        (load_record),
                .load_eligible      (load_eligible),
                .plate_eligible     (plate_eligible[lane]),
                .plate_key_positive (plate_key_positive[lane]),
                .plate_key_zero     (plate_key_zero[lane]),
                .plate_position     (plate_position[lane*72 +: 72]),
                .plate_id           (plate_id[lane*20 +: 20]),
                .plate_entry        (plate_entry[lane*10 +: 10]),
                .plate_bank_early   (plate_bank_early),
                .cfg_shift          (lane_shift),
                .cfg_round_mask     (lane_round_mask),
                .cfg_cutoff         (lane_cutoff),
                .hit_valid          (lane_hit_valid[lane]),
                .hit_entry          (lane_hit_entry[lane*10 +: 10]),
                .hit_pop            (lane_hit_pop[lane]),
                .hit_written        (lane_hit_written[lane]),
                .nearly_full        (lane_nearly_full[lane]),
                .bank_record        (lane_bank_record[lane*220 +: 220])
            );
        end
    endgenerate

    // SEQUENCER
    wire                format_retire;
    wire                format_retire_bank;
    wire                format_retire_set;
    wire [2*RING_W-1:0] bank_ring_position;
    wire [1:0]          bank_epoch;
    wire [RING-1:0]     ring_free;
    wire [1:0]          plate_epoch_free;
    wire [LANE_W:0]     hit_count;
    wire [RING_W-1:0]   hit_ring_position;
    wire                hit_set;
    wire                pass_start;
    wire [RING_W-1:0]   pass_ring_position;
    wire                pass_epoch;
    wire [15:0]         pass_group_sequence;
    wire                pass_set;
    wire [15:0]         pass_chunk_sequence;
    wire                pass_chunk_first;
    wire                pass_end;
    wire [RING_W-1:0]   pass_end_ring_position;
    wire                pass_end_set;
    wire                pass_end_chunk_last;

    sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                      (clk),
        .rst_n                    (reset_n),
        .load_valid               (load_valid),
        .load_clear               (load_clear),
        .load_bank                (load_bank),
        .fill_write               (fill_write),
        .fill_set                 (fill_set),
        .fill_index               (fill_index),
        .group_close              (group_close),
        .group_close_bank         (group_close_bank),
        .group_chunk_end          (group_chunk_end),
        .set_close                (set_close),
        .set_close_set            (set_close_set),
        .set_last_index           (set_last_index),
        .import_idle              (import_idle),
        .bank_free                (bank_free),
        .set_free                 (set_free),
        .lane_nearly_full         (lane_nearly_full),
        .lane_hit_written         (lane_hit_written),
        .stall                    (stall),
        .read_valid               (read_valid),
        .read_set                 (read_set),
        .read_bank                (read_bank),
        .read_index               (read_index),
        .read_end                 (read_end),
        .marker_valid             (marker_valid),
        .marker_end               (marker_end),
        .marker_bank              (marker_bank),
        .format_retire            (format_retire),
        .format_retire_bank       (format_retire_bank),
        .format_retire_set        (format_retire_set),
        .bank_ring_position       (bank_ring_position),
        .bank_epoch               (bank_epoch),
        .ring_free                (ring_free),
        .plate_epoch_free         (plate_epoch_free),
        .hit_count                (hit_count),
        .hit_ring_position        (hit_ring_position),
        .hit_set                  (hit_set),
        .pass_start               (pass_start),
        .pass_ring_position       (pass_ring_position),
        .pass_epoch               (pass_epoch),
        .pass_group_sequence      (pass_group_sequence),
        .pass_set                 (pass_set),
        .pass_chunk_sequence      (pass_chunk_sequence),
        .pass_chunk_first         (pass_chunk_first),
        .pass_end                 (pass_end),
        .pass_end_ring_position   (pass_end_ring_position),
        .pass_end_set             (pass_end_set),
        .pass_end_chunk_last      (pass_end_chunk_last),
        .cfg_group_sequence_write (cfg_group_sequence_write),
        .cfg_group_sequence       (cfg_group_sequence),
        .cfg_chunk_sequence_write (cfg_chunk_sequence_write),
        .cfg_chunk_sequence       (cfg_chunk_sequence),
        .event_candidate          (event_candidate),
        .event_stall              (event_stall),
        .event_pass               (event_pass),
        .issue_idle               (issue_idle),
        .next_group_sequence      (next_group_sequence),
        .next_chunk_sequence      (next_chunk_sequence)
    );

    // PAIR ISSUE
    wire                queue_valid;
    wire [LANE_W+9:0]   queue_entry;
    wire [2*LANES-1:0]  queue_record;
    wire                queue_pop;
    wire                merge_idle;

    pair_merge #(
        .LANES (LANES)
    ) u_merge (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .lane_hit_valid   (lane_hit_valid),
        .lane_nearly_full (lane_nearly_full),
        .lane_hit_entry   (lane_hit_entry),
        .lane_hit_pop     (lane_hit_pop),
        .queue_valid      (queue_valid),
        .queue_entry      (queue_entry),
        .queue_record     (queue_record),
        .queue_pop        (queue_pop),
        .merge_idle       (merge_idle)
    );

    pair_formatter #(
        .LANES (LANES)
    ) u_formatter (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .queue_valid        (queue_valid),
        .queue_entry        (queue_entry),
        .queue_record       (queue_record),
        .queue_pop          (queue_pop),
        .merge_idle         (merge_idle),
        .lane_bank_record   (lane_bank_record),
        .bank_ring_position (bank_ring_position),
        .bank_epoch         (bank_epoch),
        .pform_read_enable  (pform_read_enable),
        .pform_read_set     (pform_read_set),
        .pform_read_index   (pform_read_index),
        .pform_read_data    (pform_read_data),
        .pair_data          (pair_data),
        .pair_valid         (pair_valid),
        .pair_ready         (pair_ready),
        .format_retire      (format_retire),
        .format_retire_bank (format_retire_bank),
        .format_retire_set  (format_retire_set),
        .pair_idle          (pair_idle),
        .event_pair         (event_pair)
    );

    // FORCE RETURN AND EXPORT
    wire         return_valid;
    wire         return_accepted;
    wire [111:0] return_data;
    wire         tower_sweep_request;
    wire [2:0]   tower_sweep_position;
    wire         tower_sweep_epoch;
    wire         tower_sweep_allow;
    wire         tower_sweep_done;
    wire         tower_export_valid;
    wire [7:0]   tower_export_address;
    wire         tower_export_epoch;
    wire [95:0]  tower_export_sum;
    wire [1:0]   tower_export_pending;
    wire         plate_sweep_request;
    wire         plate_sweep_epoch;
    wire         plate_sweep_allow;
    wire         plate_sweep_done;
    wire         plate_export_valid;
    wire [7:0]   plate_export_address;
    wire         plate_export_epoch;
    wire [95:0]  plate_export_sum;
    wire [1:0]   plate_export_pending;

    force_accumulator #(
        .PLATE (0),
        .LANES (LANES)
    ) u_tower_acc (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .return_valid   (return_valid),
        .return_accepted (return_accepted),
        .return_data    (return_data),
        .sweep_request  (tower_sweep_request),
        .sweep_position (tower_sweep_position),
        .sweep_epoch    (tower_sweep_epoch),
        .sweep_allow    (tower_sweep_allow),
        .sweep_done     (tower_sweep_done),
        .export_valid   (tower_export_valid),
        .export_address (tower_export_address),
        .export_epoch   (tower_export_epoch),
        .export_sum     (tower_export_sum),
        .export_pending (tower_export_pending)
    );

    force_accumulator #(
        .PLATE (1),
        .LANES (LANES)
    ) u_plate_acc (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .return_valid   (return_valid),
        .return_accepted (return_accepted),
        .return_data    (return_data),
        .sweep_request  (plate_sweep_request),
        .sweep_position (3'd0),
        .sweep_epoch    (plate_sweep_epoch),
        .sweep_allow    (plate_sweep_allow),
        .sweep_done     (plate_sweep_done),
        .export_valid   (plate_export_valid),
        .export_address (plate_export_address),
        .export_epoch   (plate_export_epoch),
        .export_sum     (plate_export_sum),
        .export_pending (plate_export_pending)
    );

    export_stage #(
        .LANES (LANES)
    ) u_export (
        .clk                    (clk),
        .rst_n                  (reset_n),
        .rst_n_early            (reset_n_early),
        .scan_en                (scan_en),
        .frc_data               (frc_data),
        .frc_valid              (frc_valid),
        .frc_ready              (frc_ready),
        .exp_data               (exp_data),
        .exp_valid              (exp_valid),
        .exp_ready              (exp_ready),
        .hit_count              (hit_count),
        .hit_ring_position      (hit_ring_position),
        .hit_set                (hit_set),
        .pass_start             (pass_start),
        .pass_ring_position     (pass_ring_position),
        .pass_epoch             (pass_epoch),
        .pass_group_sequence    (pass_group_sequence),
        .pass_set               (pass_set),
        .pass_chunk_sequence    (pass_chunk_sequence),
        .pass_chunk_first       (pass_chunk_first),
        .pass_end               (pass_end),
        .pass_end_ring_position (pass_end_ring_position),
        .pass_end_set           (pass_end_set),
        .pass_end_chunk_last    (pass_end_chunk_last),
        .ring_free              (ring_free),
        .plate_epoch_free       (plate_epoch_free),
        .return_idle            (return_idle),
        .return_valid           (return_valid),
        .return_accepted        (return_accepted),
        .return_data            (return_data),
        .tower_sweep_request    (tower_sweep_request),
        .tower_sweep_position   (tower_sweep_position),
        .tower_sweep_epoch      (tower_sweep_epoch),
        .tower_sweep_allow      (tower_sweep_allow),
        .tower_sweep_done       (tower_sweep_done),
        .tower_export_valid     (tower_export_valid),
        .tower_export_address   (tower_export_address),
        .tower_export_epoch     (tower_export_epoch),
        .tower_export_sum       (tower_export_sum),
        .tower_export_pending   (tower_export_pending),
        .plate_sweep_request    (plate_sweep_request),
        .plate_sweep_epoch      (plate_sweep_epoch),
        .plate_sweep_allow      (plate_sweep_allow),
        .plate_sweep_done       (plate_sweep_done),
        .plate_export_valid     (plate_export_valid),
        .plate_export_address   (plate_export_address),
        .plate_export_epoch     (plate_export_epoch),
        .plate_export_sum       (plate_export_sum),
        .plate_export_pending   (plate_export_pending),
        .event_return           (event_return),
        .event_stray_return     (event_stray_return),
        .event_export           (event_export)
    );

    // REGISTERS
    wire        csr_request;
    wire        csr_write;
    wire [7:2]  csr_address;
    wire [31:0] csr_write_data;
    wire [3:0]  csr_write_strobe;
    wire [31:0] csr_read_data;
    wire        csr_error;
    wire        csr_ready;

    csr #(
        .LANES (LANES)
    ) u_csr (
        .clk                      (clk),
        .rst_n                    (reset_n),
        .csr_request              (csr_request),
        .csr_write                (csr_write),
        .csr_address              (csr_address),
        .csr_write_data           (csr_write_data),
        .csr_write_strobe         (csr_write_strobe),
        .csr_read_data            (csr_read_data),
        .csr_error                (csr_error),
        .csr_ready                (csr_ready),
        .cfg_enable               (cfg_enable),
        .cfg_cutoff               (cfg_cutoff),
        .cfg_shift                (cfg_shift),
        .cfg_tower_dz_min         (cfg_tower_dz_min),
        .cfg_tower_dz_max         (cfg_tower_dz_max),
        .cfg_plate_dx_min         (cfg_plate_dx_min),
        .cfg_plate_dx_max         (cfg_plate_dx_max),
        .cfg_plate_dy_min         (cfg_plate_dy_min),
        .cfg_plate_dy_max         (cfg_plate_dy_max),
        .cfg_group_sequence_write (cfg_group_sequence_write),
        .cfg_group_sequence       (cfg_group_sequence),
        .cfg_chunk_sequence_write (cfg_chunk_sequence_write),
        .cfg_chunk_sequence       (cfg_chunk_sequence),
        .event_candidate          (event_candidate),
        .event_stall              (event_stall),
        .event_pass               (event_pass),
        .event_region_miss        (event_region_miss),
        .event_pair               (event_pair),
        .event_return             (event_return),
        .event_stray_return       (event_stray_return),
        .event_export             (event_export),
        .issue_idle               (issue_idle),
        .pair_idle                (pair_idle),
        .return_idle              (return_idle),
        .next_group_sequence      (next_group_sequence),
        .next_chunk_sequence      (next_chunk_sequence)
    );

    axi_lite_slave u_axi (
        .aclk             (aclk),
        .aresetn          (areset_n),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .csr_request      (csr_request),
        .csr_write        (csr_write),
        .csr_address      (csr_address),
        .csr_write_data   (csr_write_data),
        .csr_write_strobe (csr_write_strobe),
        .csr_read_data    (csr_read_data),
        .csr_error        (csr_error),
        .csr_ready        (csr_ready)
    );

endmodule
