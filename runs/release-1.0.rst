Release 1.0 run
===============

The release commit's run
------------------------

``make signoff`` in a clean clone of the release commit 90de6b1, placed beside the project's lock
folder, with an empty build folder, an empty HOME and only PATH, PYTHON_EXE and TMPDIR set, at a
fixed eight threads (fourteen for the detailed router and the ECO stage). 90de6b1's flow and RTL
are those of 186592e (RTL 82f21e4); the commits after 186592e change records, views, the pending
list and documents. Then ``signoff run signoff/ntm.toml --release -D build=build/flow -j 6`` on the
same build, beside the make's own sign-off run. Run 13's ECO-stage runs (runs/run13.rst) ran beside
it on copies of the first release run's routed database; a memory guard stopped 13d twice so that
the release run kept its room. The release run's thread counts stayed fixed.

================================  ============  =============================================================
Stage                             Time          Result
================================  ============  =============================================================
synthesis                         about 2 min   88,541 cells
floorplan to scan stitching       16 min 42 s   52.44% starting utilization
clock trees                       14 min 47 s   3,721 delay cells
global route                      77 min 51 s   overflow 0
detailed route                    54 min 17 s   28,323 markers after the first iteration, 0 after the seventh
ECO stage                         68 min 30 s   28,269 markers after its router's first iteration, 0 after the seventh
fill                              48 s
views                             13 min 55 s   every view read back
sign-off run, eight jobs          45 min 25 s   SIGNOFF OPEN
project checks and broken inputs  36 min        all pass; each broken input fails
================================  ============  =============================================================

The stages from global route on ran beside run 13's ECO-stage runs, and took longer than in the
first release run (global route 74 min, detailed route 48, ECO stage 39) for that.

Every stage repeated the first release run below: the detailed router's markers (28,323 after the
first iteration, 0 after the seventh), the ECO stage's (28,269 after its first, 0 after its
seventh), and the final DEF, equal line for line apart from the clone's path in synthesis-made
net names.

make signoff's sign-off run: ``SIGNOFF OPEN ntm (not signed off): 26 passed; open: ir, slack,
clocks, electrical; not applicable: frozen, antenna, levels, faults``. Lock passed (the clone stands
beside the lock folder), rebuilt passed (the committed LEF and Liberty views equal the rebuilt
ones) and record passed (every figure equal to runs/signoff.csv's, which the first release run
wrote). Every figure is that of the first release run: setup -9.3 ps at SS (7 endpoints), hold
-19.0 ps at FF (86) and -9.7 ps at TT (21), slew 325 / 162 / 279 pins, port-register skew 57.9 ps at
SS, VDD 2.04% (14.3 mV), VSS 1.62%, clock slew 52.7 ps, power 142.6 mW at TT.

--release run (57 min, beside the make's own): ``SIGNOFF FAIL ntm (not signed off): 26 passed;
failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults``. With
--release the pending rows excuse nothing, so the four open checks fail; lock, rebuilt and record
pass.

The first release run
---------------------

``make signoff`` in a clean clone of the repository, with an empty build folder, an empty HOME and
only PATH and PYTHON_EXE set, at a fixed eight threads (fourteen for the detailed router and the
ECO stage). The clone began at caef445; during detailed route its checkout moved to 186592e, which
changes the ECO stage's script (flow/eco.tcl) alone, so the stage read 186592e's. Every stage
before it hashes the same inputs at both commits. The routed database repeated run 11's: the
tree stage's spreads (194.2 ps at FF, 252.1 ps at SS at global route), 5,953 delay cells, 32.30%
global-route usage with no overflow, the router's 28,323 markers after its first iteration, and
the ECO stage's extraction equal to run 11's line for line apart from the source path in
synthesis-made net names.

Then ``signoff run signoff/ntm.toml --release -D build=build/flow -j 6`` on the same build, beside
the make's own sign-off run, and ``signoff run signoff/ntm.toml --only slack --record`` from the
project's checkout, which wrote runs/signoff.csv (sign-off refuses --record with --release).

Stages of the first release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ============  =============================================================
Stage                             Time          Result
================================  ============  =============================================================
synthesis                         2 min 37 s    88,541 cells
floorplan to scan stitching       25 min 47 s   52.44% starting utilization
clock trees                       17 min 58 s   spread 60.6 ps at FF, 3,721 delay cells
global route                      73 min 57 s   setup -0.4 ps, hold -45.7 ps, overflow 0
detailed route                    47 min 44 s   28,323 markers after the first iteration, 0 after the seventh
ECO stage                         39 min 26 s   see below
fill and GDS                      1 min
views                             10 min 7 s    every view read back
sign-off run, eight jobs          about 44 min  SIGNOFF FAIL
project checks and broken inputs  29 min        all pass; each broken input fails
================================  ============  =============================================================

ECO stage (flow 186592e): on its own extraction setup -26.2 ps and hold -46.2 ps before repair;
setup repair by sizing and pin swaps (129 cells resized, 10 pin swaps) to +3.8 ps; hold repair
resized 29 cells and inserted no buffer (RSZ-0064, -36.5 ps); the delay-cell step put 20 cells on
short branches in four rounds (-21.5 ps by its reading), and 142 endpoints, all force-return
inputs among those it named, had no pin with 120 ps of setup slack. 123 cells added, 102,901 nets
routed again; the router converged in seven iterations (28,269, 2,858, 1,620, 40, 6, 6, 0
markers) in 30 minutes.

Sign-off of the first release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

make signoff's run: ``SIGNOFF FAIL ntm (not signed off): 23 passed; failed: rebuilt, record; open:
ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, levels, faults``. Rebuilt
compared the build's Liberty views with run 11's committed ones (the LEF was equal); record found
hold at FF 27 ps better than run 11's recorded figure. Both are replaced by the release run's in
the commit that records it.

--release run: ``SIGNOFF FAIL ntm (not signed off): 23 passed; failed: ir, slack, clocks, electrical, rebuilt, record; not applicable: lock, frozen, antenna, levels, faults``

=========================================  =====================  =====================
Figure (sign-off, func mode)               Run 11, no ECO stage   Release 1.0 run
=========================================  =====================  =====================
Setup SS                                   -26.2 ps, 108          -9.3 ps, 7
Setup TT / FF                              +50.9 / +79.4 ps       +63.7 / +88.4 ps
Hold FF                                    -46.2 ps, 83           -19.0 ps, 86
Hold TT / SS                               -24.0 ps, 19 / +7.3    -9.7 ps, 21 / +8.5
Clock slew at the registers, TT            50.6 ps                52.7 ps
Port-register skew at SS                   57.7 ps, 4 of 742      57.9 ps, 4 of 742
Slew pins over 320 ps, SS / TT / FF        296 / 93 / 231         325 / 162 / 279
Worst slew                                 370.5 ps               394.6 ps (FF)
VDD drop                                   2.04%                  2.04%
Power at TT on the workload                142.6 mW               142.6 mW
Router markers, DRC, LVS                   0, clean, clean        0, clean, clean
Standard cells                             103,806                103,929
=========================================  =====================  =====================

Of the hold misses at FF, 83 are the force-return inputs frc_data into u_export's frc_data_q
registers and 3 are pair_ready paths (-5.8 ps). Of the setup misses at SS, 3 are force-return
inputs (-9.3 ps) and 4 are u_export/taken paths into the export output registers (-4.9 ps).

Project checks (make signoff, on the final database and the sign-off run's SPEF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- four_state_reset: PASS, 0 unknown of 600 samples on the final netlist (and on the RTL).
- slvt_share: PASS, 12.51% (13,002 of 103,929 standard cells), bar 28%.
- start_utilization: PASS, 52.44% on the scan database, target 52% +- 0.5 points.
- forwarding_loop: PASS, +165.6 ps at SS and +500.1 ps at FF (plate accumulator; tower accumulator
  +304.6 and +552.0 ps) on the sign-off run's SPEF (runs/release-1.0_forwarding_loop.txt).
- scan_shift: PASS, 16 chains of 19,232 flops shift on the final netlist, and scan_en holds each
  value for 11 clk and 5 aclk cycles (438 s a simulation).
- Broken inputs, each failing as it must: chain 7 cut (fails alone), scan_en held for 4 cycles,
  s_axi_awready without its reset (50 unknown), an SLVT bar of 1%, a utilization target of 60%,
  and a multicycle exception on the plate loop (10 paths not captured one period after launch).
