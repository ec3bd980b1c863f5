# DRIVERS AND LOADS
# Every input is taken as driven by a BUFx2 and every output as loading about 4 fF (a BUFx2-class
# receiver and some 20 um of wire beyond the edge).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# CLK: RESET
set_input_delay {*}$clk_outside -max 400 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# CLK: NETWORK IMPORT AND FORCE EXPORT
set network_inputs [get_ports {twr_data* twr_valid plt_data* plt_valid exp_ready}]
set network_outputs [get_ports {twr_ready plt_ready exp_data* exp_valid}]
set_input_delay {*}$clk_outside -max 400 $network_inputs
set_input_delay {*}$clk_outside -min 0 $network_inputs
set_output_delay {*}$clk_outside -max 400 $network_outputs
set_output_delay {*}$clk_outside -min 0 $network_outputs

# CLK: FORCE-PIPELINE INTERFACE
set pipeline_inputs [get_ports {pair_ready frc_data* frc_valid}]
set pipeline_outputs [get_ports {pair_data* pair_valid frc_ready}]
set_input_delay {*}$clk_outside -max 578 $pipeline_inputs
set_input_delay {*}$clk_outside -min 0 $pipeline_inputs
set_output_delay {*}$clk_outside -max 578 $pipeline_outputs
set_output_delay {*}$clk_outside -min 0 $pipeline_outputs

# ACLK: RESET AND AXI4-LITE
set axi_inputs [get_ports {aresetn s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$aclk_outside -max 889 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 889 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# SCAN
# Chains 0 to 14 shift on clk and chain 15 on aclk. The tester gives each scan pin 20% of its
# 10 ns cycle; in functional mode the pins are idle and keep half a clk cycle.
if {$::ntm_mode eq "shift"} {
    set scan_delay 2000
} else {
    set scan_delay [expr {$clk_period / 2}]
}
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max $scan_delay $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $scan_delay $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$aclk_outside -max $scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$aclk_outside -max $scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[15]}]
