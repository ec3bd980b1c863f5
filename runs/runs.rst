Runs
====

Each flow run that decided something has a record of its own in this folder. The table gives the
figures of every run, newest last. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
27 ps of setup uncertainty, on parasitics estimated from the placement and with ideal clocks until a
run builds its clock tree. Hold is reported before any hold repair, at SS and at FF. Cells are the
placed standard cells without taps, and utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold SS / FF (ps)
     - Overflow
     - DRC
     - Placed cells
     - Core (um)
     - Utilization
   * - `run1 <run1.rst>`_
     - 58a6d3d
     - 94e19e8
     - detailed placement
     - -107.2
     - -36,742
     - -61.1 / -69.1 [#retimed]_
     - 0
     - n/a
     - 84,762
     - 228.528 x 163.350
     - 54.9%
   * - `run2 <run2.rst>`_
     - 3ed6b0a
     - 88d99c8
     - detailed placement
     - -0.5
     - -1.0
     - -61.0 / -69.0
     - 0
     - n/a
     - 84,157
     - 232.848 x 166.590
     - 54.6%

   * - `run3 <run3.rst>`_
     - 3ed6b0a
     - 412bce4
     - clock trees
     - -74.8 [#tree]_
     - n/a
     - -88.7 (worst of both) [#tree]_
     - n/a
     - n/a
     - n/a
     - 232.848 x 166.590
     - n/a
   * - `run4 <run4.rst>`_
     - 641f0e8
     - 326b644
     - detailed route, stopped in it
     - -168.5 [#routed]_
     - -30,673 [#routed]_
     - -18.5 (worst of both) [#routed]_
     - 0
     - 36,362 after the router's first iteration
     - 104,024 [#routed]_
     - 233.280 x 166.860
     - n/a
   * - `run5 <run5.rst>`_
     - 641f0e8
     - 156e0a4
     - detailed route, stopped in its second iteration
     - -328.1 [#routed]_
     - -27,046 [#routed]_
     - -33.7 (worst of both) [#routed]_
     - 0
     - 31,285 after the router's first iteration
     - 104,101 [#routed]_
     - 233.280 x 166.860
     - n/a
   * - `run6 <run6.rst>`_
     - 641f0e8
     - d174f22
     - GDS and full sign-off run
     - -190.2 [#signoff]_
     - n/a [#signoff]_
     - -3.0 / -45.9 [#signoff]_
     - 0
     - 3,416 after the router's second iteration
     - 97,393 [#signoff]_
     - 233.280 x 166.860
     - n/a
   * - `run7 <run7.rst>`_
     - 641f0e8
     - fdfd13a
     - global route
     - -163.5 [#routed]_
     - -25,563 [#routed]_
     - -35.9 (after repair) [#routed]_
     - 0
     - n/a
     - 103,371 [#routed]_
     - 233.280 x 166.860
     - n/a
   * - `run8 <run8.rst>`_
     - 641f0e8
     - deb0121
     - first router iteration (stopped in the second)
     - -122.4 [#routed]_
     - -21,479 [#routed]_
     - -29.4 (after repair) [#routed]_
     - 0
     - 40,357 after the router's first iteration (32,046 with the clock nets' rules cleared)
     - 102,416 [#routed]_
     - 233.280 x 166.860
     - n/a
   * - `run9 <run9.rst>`_
     - 82f21e4
     - 4acfccb
     - GDS and full sign-off run, without the ECO stage
     - -91.2 [#signoff]_ (global route: -69.1)
     - n/a [#signoff]_
     - +13.7 / -34.5 [#signoff]_
     - 0
     - none: the router converged after its seventh iteration (28,590 after the first), and sign-off's trace, the kit's deck and LVS found none
     - 104,372 [#routed]_
     - 233.280 x 166.860
     - 52.43% [#frozen]_
   * - `run10 <run10.rst>`_
     - 82f21e4
     - 3c35df4 (taken back)
     - global route
     - -98.6 [#routed]_
     - -1,734 [#routed]_
     - -46.7 (after repair) [#routed]_
     - 0
     - n/a
     - n/a
     - 233.280 x 166.860
     - 52.43% [#frozen]_

   * - `run11 <run11.rst>`_
     - 82f21e4
     - b4c21e5
     - GDS and full sign-off run, without the ECO stage (which stopped on DRT-1231)
     - -26.2 [#signoff]_ (global route: -0.4)
     - n/a [#signoff]_
     - met / -46.2 [#signoff]_
     - 0
     - none: the router converged after its seventh iteration (28,323 after the first)
     - 103,806 [#routed]_
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run12 <run12.rst>`_ (12a)
     - 82f21e4
     - caef445
     - run 11's routed database through the ECO stage (every net routed again), GDS and full sign-off run
     - -60.8 [#signoff]_
     - n/a [#signoff]_
     - met / -12.2 [#signoff]_
     - 0
     - none: the router converged after its seventh iteration (28,677 after the first)
     - 104,481 [#signoff]_
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `release 1.0 <release-1.0.rst>`_
     - 82f21e4
     - 186592e
     - make signoff from an empty build folder: every stage, the ECO stage (12c), the views, the full sign-off run and the project checks
     - -9.3 [#signoff]_ (global route: -0.4)
     - n/a [#signoff]_
     - met / -19.0 [#signoff]_
     - 0
     - none: the ECO stage's router converged after its seventh iteration (28,269 after the first)
     - 103,929 [#signoff]_
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `release 1.0, release commit <release-1.0.rst>`_
     - 82f21e4
     - 90de6b1 (flow of 186592e)
     - make signoff in a clean clone of the release commit: every stage, the ECO stage, the views, the full sign-off run and the project checks; the same final database as the first release run
     - -9.3 [#signoff]_
     - n/a [#signoff]_
     - met / -19.0 [#signoff]_
     - 0
     - none: the ECO stage's router converged after its seventh iteration (28,269 after the first)
     - 103,929 [#signoff]_
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run13 13a <run13.rst>`_
     - 82f21e4
     - 25fa9f8
     - tree stage, and global route without repair (make tree-probe); not routed
     - -9.4 (tree stage)
     - n/a
     - n/a / -25.3 (tree stage)
     - n/a
     - n/a
     - n/a
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run13 13c <run13.rst>`_
     - 82f21e4
     - 5ca5aad
     - the release run's routed database through the ECO stage, GDS, sign-off's slack, clocks, electrical, ir, routing, drc and lvs
     - -64.1 [#signoff]_
     - n/a [#signoff]_
     - met / -0.9 [#signoff]_
     - 0
     - none: the router converged after its seventh iteration (28,969 after the first)
     - n/a
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run13 13d <run13.rst>`_
     - 82f21e4
     - b20fd36
     - empty build folder to GDS through the ECO stage, sign-off's slack, clocks, electrical, ir, routing, drc and lvs
     - -47.5 [#signoff]_
     - n/a [#signoff]_
     - +16.4 / -16.6 [#signoff]_
     - 0
     - none: the router converged after its eighth iteration (28,547 after the first)
     - n/a
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run14 14a <run14.rst>`_
     - 82f21e4
     - 2f4e00b
     - empty build folder to detailed route (flow of 6dd620d), then the ECO stage, GDS and the same sign-off checks
     - -140.2 [#signoff]_
     - n/a [#signoff]_
     - +23.5 / +0.6 [#signoff]_
     - 0
     - none: the router converged after its seventh iteration (28,075 after the first)
     - n/a
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run14 14b <run14.rst>`_
     - 82f21e4
     - 0ff5d13
     - 14a's routed database through the ECO stage, GDS and the same sign-off checks
     - -56.4 [#signoff]_
     - n/a [#signoff]_
     - +23.7 / -0.2 [#signoff]_
     - 0
     - none: seventh iteration (28,183 after the first)
     - n/a
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run14 14c <run14.rst>`_
     - 82f21e4
     - dcc42ca
     - 14a's routed database through the ECO stage, GDS and the same sign-off checks
     - -52.9 [#signoff]_
     - n/a [#signoff]_
     - +19.4 / -1.5 [#signoff]_
     - 0
     - none: seventh iteration (28,095 after the first)
     - n/a
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run14 14d <run14.rst>`_
     - 82f21e4
     - d78a66d
     - 14a's routed database through the ECO stage, GDS and the same sign-off checks
     - -58.0 [#signoff]_
     - n/a [#signoff]_
     - +24.6 / -3.0 [#signoff]_
     - 0
     - none: seventh iteration (28,107 after the first)
     - n/a
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run15 15a <run15.rst>`_
     - 82f21e4
     - trim stage before 4565462, by hand
     - 14d's ECO database through the trim stage, GDS and the same sign-off checks
     - -2.4 [#signoff]_
     - n/a [#signoff]_
     - +23.8 / +4.7 [#signoff]_
     - 0
     - none: the trim stage's router converged after its eighth iteration (28,161 after the first)
     - n/a
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run15 15d <run15.rst>`_
     - 82f21e4
     - 047fb51
     - 14a's routed database through the ECO stage (22fdf6f, 15c), the trim stage, GDS and the same sign-off checks
     - -6.0 [#signoff]_
     - n/a [#signoff]_
     - +11.8 / +1.5 [#signoff]_
     - 0
     - none: the trim stage's router converged after its seventh iteration (28,179 after the first)
     - n/a
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run16 <run16.rst>`_
     - 82f21e4
     - 5897c1e
     - 15d's trim database through the swap stage (threshold flavours, no routing), GDS, views and the full sign-off run: SIGNOFF PASS
     - +6.4 [#signoff]_
     - 0 [#signoff]_
     - +15.2 / +4.3 [#signoff]_
     - 0
     - none: no routing in the swap stage; none in sign-off's trace
     - 105,327
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run17 <run17.rst>`_
     - 82f21e4
     - ae540ab
     - release run: ``make signoff`` in a clean clone from an empty build folder, every stage to the GDS, views, full sign-off run and project checks: SIGNOFF FAIL (slack, clocks, electrical)
     - -46.2 [#signoff]_
     - n/a [#signoff]_
     - +13.5 / +4.4 [#signoff]_
     - 0
     - none: the detailed route, ECO and trim stages' routers converged after the seventh iteration; none in sign-off's trace
     - 105,313
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run18 <run18.rst>`_
     - 82f21e4
     - 0573667 (taken back)
     - run 17's routed database through the ECO stage with its route in a session of its own (repeats exactly), stopped in the trim stage's sizing: no sign-off run
     - -84.6 (trim session, on the ECO database)
     - -298
     - n/a
     - n/a
     - none: the ECO route converged after the seventh iteration (28,601 after the first)
     - n/a
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run19 <run19.rst>`_
     - 82f21e4
     - 1bbc14d
     - every stage from an empty build folder to the GDS (scan_en free in the shift mode), views, full sign-off run and project checks: SIGNOFF FAIL (clocks, on a pending row under which nothing failed; slack open)
     - -46.7 [#signoff]_
     - -353 [#signoff]_
     - +16.3 / +4.2 [#signoff]_
     - 0
     - none: the detailed route, ECO and trim stages' routers converged; none in sign-off's trace
     - 105,325
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run19 19b <run19.rst>`_
     - 82f21e4
     - 7be9dbf
     - run 19's ECO database through the trim stage with long-net cells held in its setup repair, swap, GDS, views, full sign-off run and project checks: SIGNOFF PASS
     - +6.9 [#signoff]_
     - 0 [#signoff]_
     - +16.6 / +6.0 [#signoff]_
     - 0
     - none: the trim stage's router converged after the seventh iteration (28,093 after the first); none in sign-off's trace
     - 105,325
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run19 19c <run19.rst>`_
     - 82f21e4
     - 7be9dbf (workload 860c9b3)
     - run 19b's database, full sign-off run on the sustained workload dealt over the groups: SIGNOFF PASS, candidate rate 96.21%
     - +6.9 [#signoff]_
     - 0 [#signoff]_
     - +16.6 / +6.0 [#signoff]_
     - 0
     - none in sign-off's trace
     - 105,325
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `release run 20 <run20.rst>`_
     - 82f21e4
     - a87c047
     - make signoff from an empty build folder, empty HOME: SIGNOFF FAIL, 28 passed; clocks (port skew at SS 46.9 ps at one register) and rebuilt failed
     - +2.2 [#signoff]_
     - 0 [#signoff]_
     - +16.4 / +4.2 [#signoff]_
     - 0
     - none: detailed route, ECO and trim stages converged (28,323, 28,327 and 28,216 after the first iteration); none in sign-off's trace
     - 105,339
     - 233.280 x 166.860
     - 52.44% [#frozen]_
   * - `run20 20b <run20.rst>`_
     - 82f21e4
     - 5304059
     - release run 20's build folder, the swap stage with its port-skew step, GDS, views, full sign-off run and project checks: SIGNOFF PASS
     - +2.2 [#signoff]_
     - 0 [#signoff]_
     - +16.2 / +3.4 [#signoff]_
     - 0
     - none in sign-off's trace; the swap stage routes nothing
     - 105,339
     - 233.280 x 166.860
     - 52.44% [#frozen]_

.. [#tree] After the tree and its setup and hold repair, with propagated clocks, on placement
   parasitics. The run's build area was not kept; the figures are those read from its log at the
   time (runs/run3.rst).
.. [#routed] After global route and the repair on global-route parasitics, with propagated clocks
   and hold repaired at both corners; cells include the clock tree and the delay cells of hold
   repair. Run 4's record gave 2,582 hold buffers from the repair's messages; in run 5 those
   messages gave 468 while the database held 11,324 delay cells after the tree stage alone, so run
   4's count is too low as well.

.. [#signoff] From the sign-off run on the routed and extracted database (func mode; SS for setup,
   SS / FF for hold, after repair). Sign-off gives the number of missing endpoints (402 at SS) and
   their sum (-23.2 ns), not the TNS of the other rows. Cells are the standard cells without taps
   and fillers, as counted by the SLVT share check.

.. [#frozen] Starting utilization of the frozen outline with the changed netlist, from the floorplan
   stage's line (cells at scan size and macros over the core).

.. [#retimed] Timed again on the same database with the constraints of c03aad5. The run's own hold
   report still held scan_en to the tester cycle for hold into aclk, which put a false -8,896 ps
   on the AXI registers.
