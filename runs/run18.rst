Run 18: why the ECO stage's route does not repeat, and a routing session of its own (taken back)
================================================================================================

Release run 17 (runs/run17.rst) showed that the ECO stage, run twice on the same routed database,
routes differently. Run 18 found where, and tried a route that repeats. The trial's flow is commit
0573667; it was taken back at ced9b92, so the flow at the head is release run 17's.

Where the route varies
----------------------

The probes ran on run 17's detailed-route database, in build folders of their own, with the flow
of ae540ab and the stage's fixed fourteen threads.

- Two complete runs of the ECO stage (run 17's own and a repeat, ``make eco``) gave the same
  instances with the same masters, places and orientations, and the same connectivity on every net
  (lists of every instance and of every net's pins, compared line by line). 33,902 of 105,128
  signal nets had another wire.
- The ECO session was run twice more up to its route, with the route replaced by a dump of the
  guides (a probe copy of the stage's scripts). After the incremental global route the guides
  differed on 31 nets; a full global route in the same session, after the incremental one, gave
  other guides to the same 31 nets. All of them are nets that the session itself creates: the
  scan-enable group nets and the pair_ready group and region nets.
- A full global route in a new session that read the ECO database back gave the same guides in two
  sessions (the two dumps were byte-identical).

So the global route varies on the nets made in the editing session, whichever way it is run there,
and the detailed router's result then varies over a third of the design.

The trial: route in a session of its own (0573667)
--------------------------------------------------

The ECO and trim stages write their edited and legalized database (eco_placed.odb,
trim_placed.odb), and a new session (flow/reroute.tcl) reads it, runs a full global route with the
global route stage's adjustments (M2 0.65, M3 0.50), destroys every signal wire, runs the detailed
router from the guides and writes the stage's database.

- Repeat: the routing session was run twice on one eco_placed.odb (copies in two folders, fourteen
  threads each, one after the other). The two eco.odb files were byte-identical. The router took
  1,144 s and converged after its seventh iteration (28,601 markers after the first).
- Timing: the trim stage's session then read the ECO database at setup -84.6 ps, TNS -298.4 ps at
  SS (run 17's ECO database, from the incremental route: -8.60 ps). The worst paths were lane 9's
  bank clock-gate enables (u_bank_1_gate clones 19 to 21, -84.6 to -71.7 ps), from
  u_import/load_valid through load_slew5200 (BUFx24, 47.8 fF) and the ECO stage's far-load buffer
  eco_far_2213610 (209.8 ps of stage delay), and exp_data[83] at -44.4 ps. The trim stage's sizing
  had not finished after five minutes, and the run was stopped there: no sign-off run.

A second variant, the routing session with the set-up's adjustment of 0.25 on every signal layer
and no M2 and M3 adjustment (as the editing session sets them), was run on the same eco_placed.odb
(a probe copy of the script, not committed): 28,556 markers after the router's first iteration,
and on its own extraction (flow/eco_extract.tcl) setup at SS -94.4 ps, on the same lane 9 clock-gate
enables (-94.4 to -83.0 ps), then exp_data[83] (-35.3 ps) and u_formatter's skid entry 43 (-12.0
ps). The adjustments are not the cause: a full global route of the edited placement routes these long
nets worse than the editing session's incremental route did. How the incremental route treats the
unchanged nets' earlier routes was not read in the router's documentation or source.

A third variant (a probe script, not committed) ran an incremental global route in the routing
session: the route was opened on the edited database read back, the 2,376 nets of new, moved or
resized instances and the new nets without wire were marked by disconnecting and reconnecting one
pin each, in name order, and the route was closed before the detailed router. Its router left
26,940 markers after the first iteration in each of two runs and converged after the sixth, but
the database still had unrouted nets (design_is_routed false), which nets was not read, and the
extraction of it stopped on loaded nets without parasitics (FLW 58), so it was not timed.

What it means
-------------

A route that repeats is possible: the stage's database read back in a session of its own routes
the same way each time. A full global route there, with either adjustment, routed the ECO stage's
long nets about 80 ps worse than the editing session's incremental route. Taken back. The next
trial is an incremental global route in the routing session, with the changed nets marked in the
database's own order, judged by the trim stage's session and
then by sign-off.
