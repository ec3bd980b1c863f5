===========================
Cuyahoga-NTM release 1.0
===========================

What 1.0 is
===========

Release 1.0 is the Cuyahoga-NTM block as ``make signoff`` builds it from an empty build folder at
the release commit 90de6b1: the RTL of 82f21e4 (frozen at 641f0e8, with the one change since,
design review R18) and the flow of 186592e, taken to a routed and filled database, its GDS, the
hand-off views, a full sign-off run and the project's own checks. The figures below come from that
run (runs/release-1.0.rst).

The block is not signed off. Sign-off's verdict in the release run is ``SIGNOFF OPEN ntm (not signed off): 26 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults``, and
``signoff run signoff/ntm.toml --release`` on the same build gives ``SIGNOFF FAIL ntm (not signed off): 26 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults``: with --release
the pending rows do not excuse a miss, so every open item fails. What is open is listed below with
its figure and cause, and in signoff/pending.

How it was built
================

- ``make signoff`` in a clean clone of 90de6b1 beside the project's lock folder, with an empty
  build folder and an empty HOME, at a fixed eight threads (fourteen for the detailed router and
  the ECO stage), in 5 h 30 min (19,832 s; it exits 0, since every open item is on the pending list).
- Its final database is that of the first release run, whose clone began at caef445 and moved to
  186592e during detailed route (186592e changes the ECO stage's script alone): the DEF is equal
  line for line apart from the clone's path in synthesis-made net names.
- ``signoff run signoff/ntm.toml --release`` on the same build, and a ``--only slack --record`` run
  for runs/signoff.csv (from the first release run, whose figures are the same).

Hand-off views
==============

The abstract LEF and the Liberty timing models at SS, TT and FF are in views/ (views/README.rst),
written from the release run's final database. ``make views`` also writes the Verilog netlist,
the GDS, the SPEF of each corner and the SDC of each mode; those are rebuilt, not committed. The
Cuyahoga-NTM integration notes give each view with its corner and what it rests on. Timing and
power through the SRAM and register-file macros rest on their abstract models, so those figures
are estimates.

Closed
======

- Function: all 12 bench runs with their 16 cases, gatesim on the synthesised and the final
  netlist (24 of 24), 100.0% of lines and 99.8% of branches, the mutants, equivalence, and the
  workload goals (candidate rate 96.74%, no pair port bubble, no return stall).
- Layout: routing with no marker, no short and no open; the kit's DRC deck clean on the windows
  that it ran; LVS (metal and vias traced to the cells' pins) clean; the outline of 237.600 x
  171.180 um within the die-area goal; 12.51% SLVT; 52.44% starting utilization.
- Timing at TT and FF for setup, at SS for hold, and in shift mode for setup; clock slew at the
  registers (52.7 ps against 60).
- Power on the workload: 142.6 mW at TT, 100% of pins annotated, of which 70.9 mW are the macros
  (estimate).
- Views: every view written and read back; the committed LEF and Liberty equal the rebuilt ones.
- The project's own checks on the final database: four-state (0 unknown), SLVT share (12.51%),
  starting utilization (52.44%), forwarding loops (+165.6 ps at SS, +500.1 ps at FF on sign-off's
  parasitics), scan shift (16 chains, 19,232 flops); each failed on its broken input.

Open
====

- Setup at SS: -9.3 ps at 7 endpoints. Hold: -19.0 ps at FF (86 endpoints), -9.7 ps at TT (21).
  Most are the force-return inputs into the export stage's frc_data_q registers, which the clock
  tree clocks about 64 ps after the mean register arrival that the port budgets count from; the
  rest are four export-register paths (setup, -4.9 ps) and three pair_ready paths (hold, -5.8 ps).
- Port-register skew: 57.9 ps from the mean at SS on 4 of 742 port registers (the export FIFO's
  slot 7), against 44.4 ps.
- Slew: 325 pins over 320 ps at SS, 162 at TT and 279 at FF, led by the lane clock gates'
  scan-enable pins (386.2 ps at SS). The ECO stage does not repair slew.
- Static IR drop on VDD: 2.04% against 2%, at the plate accumulator's macro clock buffer at the
  north edge between the register-file columns (estimate, on the specification's macro power).
- One mutant survives the bench (design review R17).

After 1.0, run 13 (runs/run13.rst) moved the macro clock buffers into the channel in front of
their pins in the ECO stage, which brought VDD to 1.67% on the release run's routed database, and
repaired hold with four sizes of delay cell (FF -0.9 ps at 2 endpoints); the same run's slew repair
cost setup at SS (-64.1 ps), and the ECO stage without it has not been measured yet.
