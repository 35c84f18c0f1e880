Run 17: partition slew and setup repaired before detailed routing
=================================================================

Runs 08 and 15 left the partition open on 2,095 pins over the slew limit
and 179 over the capacitance limit at ss, all on the list input nets, and on
-0.074 ns of setup at the merge clock gate's enable from ``rst_n``. The
ECO on the routed database could not place the resized input buffers
(run 14), so this run moves both repairs to the global route stage and
routes the partition again from its clock tree database, at eight threads.

Diagnosis
---------

Run 06's global-routed database, read again with its global route's
parasitics, had 1,364 pins over the slew limit, although the stage's own
repair had found 4 slew violations before its antenna repair::

   [INFO RSZ-0034] Found 4 slew violations.
   ...
   [INFO GRT-0015] Inserted 1964 diodes.
   ...
   report_check_types -max_slew (after the antenna repair): 1,364 pins

The worst net, from ``input749`` (buf_1 behind ``list_hi[257]``) to
``candidate[689]``, runs 424 um from its pin to its register; the antenna
repair gave it 12 diodes, and its detailed route came to 770 um of wire
(321 um of it on met1) and 184.5 fF in the sign-off SPEF, against the
buf_1's limit of 81.5 fF. The antenna repair's jumpers and diodes lengthen
these nets after the last slew repair, and nothing repaired them again.

Fix
---

The global route stage (``flow/lvd_acs/grt.tcl``) now repairs setup to a
margin of 0.3 ns, since sign-off read the clock-gate enable 0.18 ns worse
than the flow's extraction, and repairs slew and capacitance after the
antenna repair: once with a 30% margin for the diodes that later rounds add,
then after a second antenna round. A first attempt (17a) repaired once,
without the margin, and its second antenna round left 116 pins over (1.78 ns
worst); it was stopped before detailed routing.

The stage's log in this run::

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   ...  five antenna rounds: 636 violations, 3,203 diodes, 248 jumpers
   [INFO RSZ-0034] Found 318 slew violations.
   [INFO RSZ-0036] Found 5 capacitance violations.
   [INFO RSZ-0039] Resized 312 instances.
   [INFO RSZ-0038] Inserted 35 buffers in 91 nets.
   ...  two antenna rounds: 54 violations, 185 diodes
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0039] Resized 2 instances.

Figures on the global route's wires (flow view, ``route_global_timing.rpt``)::

   ss  setup worst slack 0.281      (strap_offset to list_out[7])
   ss  hold  worst slack 0.334
   ff  hold  worst slack 0.076
   max slew, max capacitance: no violator

Detailed route
--------------

The router went from 23,431 violations to 0 in 21 iterations (about 1 h
35 min at eight threads, alongside the top's run). The antenna check then
found 63 nets; their 137 diodes started a second route from 6,689
violations.
That second route came down to 0 in 17 iterations; the antenna check then
found 8 nets, whose 28 diodes started a third route from 1,901 violations,
which ended at 0 with no antenna violation left. Routing took about 3 h 35
min in all at eight threads beside the top's run; two thirds of it went to
the two antenna rounds, each a full rerun of the router's iterations.

Figures on the routed database with the flow's extraction
(``route_timing.rpt``)::

   ss  setup worst slack -0.079   (step_metric[14] to list_out[295], 21 levels)
   ss  hold  worst slack  0.419
   ff  hold  worst slack  0.086
   max slew: 37 pins over 1.5 ns at ss, worst 1.70 ns, on two list input
   nets whose diodes came in the route's antenna rounds

The clock-gate enable from ``rst_n`` is no longer among the ten worst paths,
and the slew misses fell from 2,095 pins to 37.

ECO
---

The ECO stage then repaired six slew violations and the setup path, which
changed 7 cells on 17 nets::

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0039] Resized 6 instances.
   eco: 4 new or overlapping resized cells to legalize
   eco: 7 new or changed cells on 17 nets, 0 wires destroyed

Its route started from 386 violations, came down to 90 (88 of them met2
shorts and spacing) by the sixth iteration, and stayed there; the seventh
iteration alone took 17 minutes. Four of the changed cells were legalized
to new places among the routed wires, which is where run 14's attempts met
their violations too, on a smaller scale. That ECO was stopped in its eighth
iteration.

A second attempt (17b) stopped the ECO's route at iteration 6 and handed the
90 markers to the marker rounds of ``flow/common/route_clean.tcl``::

   route_clean: marker round 1, 189 wires destroyed on 190 nets
   [INFO DRT-0199]   Number of violations = 1556.
   [INFO DRT-0199]   Number of violations = 978.
   [INFO DRT-0199]   Number of violations = 953.
   [INFO DRT-0199]   Number of violations = 778.
   [INFO DRT-0199]   Number of violations = 593.

at about three minutes an iteration; it had not converged when this record
was written, and the change to the ECO stage was not kept. So run 17 has no
GDS, views or sign-off run, and run 08's database stays the partition's
signed-off one.

Next: repair at the global route stage to the margins the ECO asks for, so
that the ECO finds nothing to move, and give the route stage's antenna
rounds more diodes at global routing, since each round reran the router for
about 40 minutes.
