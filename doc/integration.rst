=========================
Cuyahoga-NTM integration
=========================

Cuyahoga-NTM is delivered as one flat hard macro on ASAP7, 237.600 x 171.180 um. The node places
four copies, each serving a quarter of its import region. Each copy sits between the network
interface on its west side and the force pipelines on its east side, with AXI4-Lite, test, clocks
and resets reaching it from the north. Its ports and registers are specified in the Cuyahoga-NTM
interface specification, and its outline in the Cuyahoga-NTM specification, section RTL freeze.

The block is built with 12 match lanes, which test 13.5 billion candidates per second. At the
sustained workload's kept fraction it issues about 0.5 pairs per cycle to the force pipelines, and
bursts of close atoms reach one pair per cycle.

Hand-off views
==============

``make views`` builds the views from the final routed database of the flow. We hand over the views
of the closing run, and the figures of the closing run are given in the README, together with its
sign-off result.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - View
     - Corner or mode
     - Content
     - Rests on
   * - LEF
     -
     - the abstract: outline, signal pins on their edges and layers (see Pins), VDD and VSS pins on
       the M9 straps, obstructions on the layers that the block uses
     - the final routed database
   * - Liberty
     - SS (0.63 V, 100 C)
     - timing model of the ports: input setup and hold and output clock-to-output against ``clk``
       and ``aclk``, pin capacitance
     - the final netlist, the SS parasitics, the clocks propagated through the routed trees, the
       ``func`` constraints without the driving cell
   * - Liberty
     - TT (0.70 V, 25 C)
     - as at SS
     - as at SS, with the TT parasitics
   * - Liberty
     - FF (0.77 V, 0 C)
     - as at SS
     - as at SS, with the FF parasitics
   * - Verilog netlist
     -
     - the final netlist with scan inserted and stitched, the clock trees and the repair buffers,
       without tap and filler cells. It instantiates the three SRAM macros.
     - the final routed database
   * - GDS
     -
     - the block's layout with the kit's cell layouts. Each SRAM macro is an empty cell, since the
       kit's macros are abstract models with no layout.
     - the final routed database
   * - SPEF
     - SS, TT and FF
     - parasitics of every net, extracted from the final layout
     - the kit's extraction rules
   * - SDC
     - ``func``
     - both clocks at their functional rates, the ``aclk`` window, uncertainty, 5% derates (10% on
       the SRAM macros), port delays, drivers and loads, ``scan_en`` held at 0
     - the interface specification's budgets
   * - SDC
     - ``shift``
     - both clocks at 100 MHz, the scan pins at 2000 ps with ``scan_en`` free, so that its change
       between shift and capture is timed, the other ports at their functional budgets
     - the tester's cycle

Each Liberty view is written in a session with its corner alone loaded, from the ``func``
constraints without ``set_driving_cell``. With several corners loaded, the timing-model writer gives
every view the slow corner's clock-to-output. With a driving cell it adds that cell's delay (about
25 ps) into every arc, the clock pin's included. The chip times its own drivers into the pins, so
they are counted once. The ``func`` constraints hold ``scan_en`` at 0, so the views have no arc on
it. Its paths are timed by the block's sign-off in the ``shift`` mode, and the chip must deliver
it within the 2000 ps budget of the interface specification.

The SRAM macros have a typical view only. Their timing enters every corner with a 10% derate, and
their power in the drop analysis is their Liberty power with an estimate added (see Power). The
block's internal slack and its static drop therefore rest on the abstract macro models and are
estimates. The port arcs of the Liberty views start or end at flops, because no macro output feeds
a port.

The kit gives one set of extraction rules, so the parasitics are the same at every corner and the
corners differ in their cell libraries.

The files are ``ntm.lef``, ``ntm_SS.lib``, ``ntm_TT.lib``, ``ntm_FF.lib``, ``ntm.v``, ``ntm.gds``,
``ntm_SS.spef`` (and the same for TT and FF), ``ntm_func.sdc`` and ``ntm_shift.sdc``, in
build/views. The SDC files give each port delay against the clock pin of one register inside the
block, the one whose clock arrives nearest the mean.

The Liberty views carry no on-chip variation derate, because the timing-model writer leaves the
derates out, so the chip applies its own to the block's arcs. Their setup and hold constraints are
single values that do not follow the input slew.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 24

   * - Edge
     - Interfaces
     - Pins
     - Layer
   * - west
     - tower import ``twr_``, plate import ``plt_``, force export ``exp_``
     - 390
     - M4
   * - east
     - pair out ``pair_``, force return ``frc_``
     - 388
     - M4
   * - north
     - AXI4-Lite ``s_axi_`` (98), scan ``scan_`` (33), ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - 135
     - M5
   * - whole block
     - supplies ``VDD`` and ``VSS``
     -
     - M9 straps

The flow's pin placer spreads each edge's pins along it in an order of its own, so the LEF gives
every pin's position. No pin sits in front of a macro that abuts the core edge (2 um either side of
it), since the macro blocks the lower layers behind it. The force-pipeline ports leave only about
311 ps inside the block, so the force pipelines' drivers and receivers must face the east pins as
closely as the chip allows.

Clocks
======

``clk`` runs at 1.125 GHz (888.9 ps) and ``aclk`` at 562.5 MHz (1,777.8 ps). They come from the
same source, and ``aclk`` is divided from it outside the block. The divider puts ``aclk`` behind
``clk`` at the block's pins by its clock-to-output and routing. We take the window as 20 to 90 ps at
the pins, at every corner. The two clocks are related, and the register paths between them are
timed as single-cycle paths with no synchronizer.

* The constraints put the middle of the window (55 ps) on ``aclk`` as source latency, and add its
  half-width (35 ps) to the uncertainty of the paths between the two clocks only (62 ps for setup,
  43 ps for hold). The crossings are thereby timed against both ends of the window without charging
  70 ps to every ``aclk`` hold check.
* The two trees are balanced inside the block. A chain of buffers at the root of the much smaller
  ``aclk`` tree brings its insertion delay to that of ``clk``, so the window at the pins is also the
  window at the registers.
* The block's hold repair covers both ends of the window.

The chip must keep ``aclk`` within that window at the block's pins. A divider that gives another
window needs the block to be timed again with the new latency.

The Liberty views take the clock latency from the block's own trees. The clocks are propagated
through the routed trees with the corner's parasitics, so every arc from ``clk`` or ``aclk`` starts
at the pin and includes the insertion delay to the registers. The timing-model writer leaves source
latency out of the arcs, so the 55 ps of the constraints is not in the views, and the chip times
``aclk`` with its own phase at the pin.

The port delays of the block's SDC count from the mean clock arrival at the block's registers, not
from the clock pin. The SDC names as reference the clock pin of a register near that mean at each
corner. The budgets of the interface specification are therefore measured from the registers'
clock, and the insertion delay between the pin and the registers lies in the Liberty arcs. The
insertion delays of the closing run are given in the README.

In shift mode both clocks come from the tester at 100 MHz.

Resets
======

``rst_n`` is synchronous to ``clk`` and ``aresetn`` to ``aclk``, both active low. Each is
synchronised inside the block by a pipeline of flops on its own clock, three for ``rst_n`` and two
for ``aresetn``, whose first flop sits at the pin. The logic sees only the pipeline's output, so the
chip has to meet only the port budget (400 ps for ``rst_n``, 889 ps for ``aresetn``), and ``rst_n``
must be held low for at least two cycles. Either reset may be asserted alone, and the interface
specification gives what each does.

The node must reset the force pipelines and the network channels with ``rst_n``. Pairs and returns
in flight are then cleared together with the block's outstanding counts, so no return from before a
reset arrives after it. The block drops and counts a stray return anyway, but a return that arrives
after the reset and happens to match a new group would be added to the wrong sum. The AXI master
that drives the slave is reset with ``aresetn``.

Flow control
============

The network must not make ``exp_ready`` wait on the import streams. The block holds back its
import streams while a ring position or a set buffer waits for its sweep, and the sweeps need room
at the export port. An ``exp_ready`` that waits for the import streams to move can therefore stop
both.

The force pipelines return exactly one force record for each pair, in any order, with the pair's
tag echoed. They drive ``pair_ready`` and the ``frc_`` inputs from unregistered logic and sample
``pair_data``, ``pair_valid`` and ``frc_ready`` the same way, within the 578 ps that the interface
specification allows them. The chunk-done handshake counts on a return reaching its sum within 6
cycles of arriving at the port. The block meets this with margin from acceptance, as the
Cuyahoga-NTM specification (Force accumulation) states.

Drivers and loads
=================

.. list-table:: Assumed at the ports
   :header-rows: 1
   :widths: 25 75

   * - Ports
     - Assumption
   * - every input
     - driven by a ``BUFx2_ASAP7_75t_L``
   * - every output
     - about 4 fF, a receiver of the ``BUFx2`` class and some 20 um of wire beyond the edge

The block was timed and repaired with these drivers and loads. The Liberty views leave the driver
out and model the output arcs over a range of loads. A chip that drives or loads the ports harder
than this must check the block's slew and capacitance limits at those pins.

Power
=====

The block has one supply, VDD, and its ground, VSS. Signals route on M1 to M7, and M8 and M9 carry
the power mesh and nothing else.

The supply pins are the M9 straps. They run north to south over the whole block, 1.6 um wide, and
repeat every 5 um for each rail, with each VSS strap 2.5 um (centre to centre) from its VDD strap.
M8 straps of the same size run east to west below them.

The chip feeds both rails from bump pads above the block. The pads are 16 um wide and lie on a
50 um pitch for each rail, with the VSS pads staggered by 25 um from the VDD pads in both
directions. The block's drop analysis takes its power sources as points on the M9 straps of the
pad's own rail that lie under each pad, at the pad's centre and 6 um to either side along the
strap. It places the VDD pads 25 um and the VSS pads 50 um from the die's lower-left corner, on that
pitch. Since the straps repeat every 5 um, every pad finds one or two straps of its own rail below
it wherever the chip's bump grid falls, but the drop figures hold for the grid that was analysed.

The drop analysis takes the power of the workload run. For it, sign-off adds 3.0 mW to the Liberty
power of each ``fakeram_256x128`` and 1.5 mW to that of each register file (``fakeregfile_64x64``,
``fakeregfile_128x64``), 21 mW over the ten macros. With these additions the ten macros draw 70.9 mW
in run 19c's power result, on the sustained workload, which the drop figures use. These figures rest
on the abstract SRAM models and are estimates.

The static drop limit of 2% per rail (14 mV at 0.70 V) is the block's share of the node's budget.
It covers the drop from the points under the pads to every cell and macro pin. The drop above the
pads is the chip's, and it adds to the block's, so the chip budgets it within what the node leaves
after the block's 2%. The block's drop in the closing run is given in the README.

Scan
====

Every flop is on one of 16 scan chains, stitched by location. Chains 0 to 14 shift on ``clk``
(``scan_in[14:0]`` to ``scan_out[14:0]``) and chain 15 on ``aclk``. ``scan_en`` is the shift
enable and the test enable of every clock gate, and it must be low in functional mode. The scan
pins take 2000 ps of the tester's 10 ns cycle.

Simulation models
=================

The netlist instantiates the kit's three macros (``fakeram_256x128``, ``fakeregfile_64x64`` and
``fakeregfile_128x64``). A chip-level simulation needs models of them with a plain write, read data
registered at the clock edge, the old word on a read of the address being written, and an output
that holds its value in a cycle without a read. The block relies on that held output while its
lanes are stalled. The kit's own Verilog models do not behave this way (the single-port model ORs
each write into the old word and drives unknowns when not enabled, and the register-file models
have single-port pins). Our models, which the block's testbench uses, can be taken instead.
