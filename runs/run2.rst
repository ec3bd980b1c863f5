Run 2: placement after the RTL timing fixes
===========================================

The second placement ran the RTL of 3ed6b0a, which holds the three timing fixes that followed run 1
(pair queue head, lane operand registers, accumulator sweep summary), through the flow of 88d99c8.
The floorplan scripts were those of run 1, and the core was sized again from the new netlist. Setup
at the slow corner closed to within half a picosecond after detailed placement, well inside the
44 ps we accept there, so we kept the floorplan and ran no fenced placement.

Report lines
------------

From the detailed-placement log and the placement report::

   worst slack max -0.49
   tns max -1.01
   slow corner: 3 failing setup endpoints
   slow corner hold: WNS -61.0 ps, TNS -3596.0 ps, 113 failing endpoints
   fast corner hold: WNS -69.0 ps, TNS -11475.1 ps, 379 failing endpoints
   placed cells 84157, scan flops 19226, SLVT 15.4%
   core 232.848 x 166.590 um, utilization 54.6%

From the global router on the placed database::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          5060871        964345           19.05%             0 /  0 /  0

Before and after
----------------

=====================================  ==============  ==============
Figure                                 Run 1           Run 2
=====================================  ==============  ==============
WNS at SS (ps)                         -107.2          -0.5
TNS at SS (ps)                         -36,742         -1.0
Failing setup endpoints                850             3
Worst hold SS / FF (ps)                -61.1 / -69.1   -61.0 / -69.0
Placed cells                           84,762          84,157
Scan flops                             16,009          19,226
SLVT share                             20.3%           15.4%
Core (um)                              228.5 x 163.4   232.8 x 166.6
Utilization                            54.9%           54.6%
Global-route usage, overflow           19.4%, 0        19.1%, 0
=====================================  ==============  ==============

The lanes now keep their own operand registers, so the flop count rose by 3,200 and the core area
by 4%. Repair needed fewer SLVT cells.

Remaining setup misses
----------------------

The three failing endpoints miss by half a picosecond, and both causes are in the RTL:

- u_tower_acc/s1_address[3] (an SDFHx1 with 25 loads, 188 ps from clock to output) decodes the
  flop directory into group_first.
- u_formatter/skid_read_pointer[1] drives the skid read mux of about 300 loads through nine
  buffers (600 ps) before the same net reaches the format_room flop.

Broadcast to lane paths now have 417 ps of slack, and no lane path is within 50 ps of failing
because of its wire. The spread of the lanes therefore costs no timing, and a fence for the lane
rows is not needed for setup.

Placement-sensitive paths
-------------------------

Of the 310 endpoints within 50 ps of failing, two families owe their small slack to distance and
will need watching after the clock tree is built:

- The queue head handshake (70 endpoints, worst +1.2 ps, about 120 ps of wire on average). The
  merge queue and arbiter sit north of centre near the lanes, while the formatter's skid and
  output registers sit at the east edge near the pair pins. A path from head_valid through the
  formatter's pop decision back to head_entry crosses about 100 um three times.
- The export FIFO read (53 endpoints, worst +8.9 ps, about 90 ps of wire). The FIFOs sit beside
  the accumulators in the east, and the export output register is pulled towards the west pins,
  so the read mux reaches it over up to 180 um. The export stage also holds the force-return port
  registers (east edge), so the whole unit cannot be moved west.

Hold, unchecked items
---------------------

Hold has not been repaired, and clocks are ideal. At SS every miss is on aclk: AXI and aresetn
inputs and the CSR to AXI paths, against the 20 to 90 ps aclk window. At FF the import stage's
writes into the plate store macros (85 endpoints, worst -18.7 ps) and the sum register file
inputs (47 endpoints, worst -7.2 ps) join them. Clock tree, routing, extraction and the sign-off
timing run were not done.
