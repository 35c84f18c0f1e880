Run 19: taller spine arm and channel, repair after the antenna diodes
=====================================================================

Run 18's detailed route stopped at iteration 5 with 6,063 markers, and its
sign-off run read 12,239 pins over the slew limit and -4.3 ns of setup on
the output path. This run gives the two crowded routing cuts more tracks,
repairs slew and timing after the global route's antenna diodes, and routes
to iteration 12. It was built on run 08's partition views (the snapshot of
run 18), since the partition's own ECO ran beside it. The partition views
carry the same pins, and the partition's abstract blocks every layer over
the whole block, so the layout does not depend on which routed partition
database gave them.

Diagnosis
---------

Run 18's routed DEF, counted at vertical cuts through the spine's west arm
and through the channel (horizontal segments that cross each cut)::

   west arm, x = 470 um (arm's east end)   1,175 nets: met1 752, met3 498, met5 22
   west arm, x = 300 um                      737 nets: met1 453, met3 285, met5 10
   channel,  x = 1,400 um                    518 nets: met1 281, met3 261, met5 11

The arm is 421.6 um high, which gives about 930 met1 tracks between the
rails and 620 met3 tracks, so both layers were 81% full at its east end,
where 2,969 of the markers lay. The channel (211.4 um) had 84% of its met3
tracks in use at the crossbar fence's west end, which held 2,018 markers.
Met5 carried almost nothing in either place, since every wire would need a
via stack to it from the partition pins on met2 to met4.

Fix
---

``flow/lvd/settings.tcl``: the spine's arms are 520 um high in place of 420
(the west arm then reads 522.2 um), and the channel 260 um in place of 210
(266.6 um after the SRAM edge pitch), with the south arm 50 um taller. The
die grows from 3,049.8 x 2,692.8 um to 3,049.8 x 2,842.4 um (8.21 to 8.67
mm2 bounding box, 6.06 to 6.35 mm2 inside the L).

``flow/lvd/grt.tcl``: after the antenna repair, ``repair_design`` with a 50%
slew margin and a 30% capacitance margin, then ``repair_timing`` for setup
(0.1 ns margin) and hold, on placement estimates, then legalization and a
second full global route with its own antenna repair. Two orders failed on
the way:

- with the global route's parasitics, ``repair_design`` had not ended after
  50 minutes. A stack sample showed every repeater insertion rerouting its
  nets through ``GlobalRouter::updateDirtyRoutes``, which counts the
  overflow over the whole die each time
  (``grt::FastRouteCore::getOverflow3D``);
- an incremental global route started after the repairs stopped with a
  segmentation fault in ``grt::GlobalRouter::addDirtyNet`` during the
  legalization; started before them, it ran, but its reroute of the changed
  nets left 541 congested cells against 71 from the full route.

``flow/lvd/route.tcl``: the route runs to the router's iteration 12, and the
stage's gate counts tracks of overflow (at most 1,200) rather than congested
cells, since the second global route spreads less overflow over more cells.

Placement and global route
--------------------------

The placement stage's trial global route::

   met1 6, met2 40, met3 507, met4 13, met5 316: overflow 882 (run 18: 1,077)

The clock tree stage balanced the partitions' pins to the view's 2.163 ns
with three delay cells (gap -0.028 ns at ss); functional setup on placement
wires +0.10 ns, hold +0.05 ns.

The global route stage::

   first global route     overflow 843, 71 congested cells (run 18: 1,186, 186)
   antenna repair         five rounds from 3,745 violations: 21,542 diodes
                          and 6,730 jumpers
   repair_design          4,296 slew and 67 capacitance violations,
                          1,891 buffers in 1,508 nets, 3,117 cells resized
   repair_timing          266 setup endpoints, flow view -0.877 ns left on
                          rst_n into u_acs0 with the test controls free;
                          14 hold buffers
   second global route    overflow 490 (met1 88, met2 211, met3 99, met4 88,
                          met5 4), 326 cells of one or two tracks each
   antenna repair         five rounds from 2,454 violations: 9,980 more
                          diodes and 3,277 jumpers (31,522 diodes in all)

On the global route's wires, functional setup reads -2.01 ns at ss (TNS
-5.00 ns, five endpoints), all from ``m_axis_tready`` through the output
stage's selection to ``m_axis_tdata``, ``active``, ``m_axis_tuser`` and
``m_axis_tlast``; the path carries a hold delay cell of 1.28 ns on the
ready input. Hold reads +0.07 ns. The 326 congested cells lie at the
partitions' corner pins around the spine's centre (about 150), in the south
strip under the output logic (about 80) and in the middle bank gap.

.. image:: img/lvd_grt_19.png

.. image:: img/lvd_grt_congestion_19.png

Detailed route
--------------

Eight threads, beside the partition's ECO (run 20) for most of the time:

=========  ==========  ==========  =========
iteration  violations  time (min)  run 18
=========  ==========  ==========  =========
0          53,423      7           44,083
1          35,795      6           28,948
2          33,474      6           26,682
3          17,034      14          11,913
4          11,265      11          7,647
5          8,147       8           6,063
6          6,762       8           -
7          6,018       6           -
8          5,423       15          -
9          4,424       22          -
10         2,497       17          -
11         1,634       48          -
=========  ==========  ==========  =========

Iteration 11 left 832 met1 and 598 met2 items, 155 on met3 and the rest
above. The route started from more violations than run 18's (the second
global route's 9,980 extra diodes and the repair's 1,891 buffers give the
router more pins), but kept falling where run 18 was stopped. The twelfth
iteration had reached half its workers at 1,610 violations after 18
minutes when the session's time for runs ran out, and it was stopped
there, so run 19 wrote no routed database, GDS or sign-off run. Run 18 stays the top's latest routed database and sign-off
run.

Next: route on from run 19's global route database with the same settings
to the end of iteration 12 and beyond; the late iterations take 15 to 50
minutes each, so the top's route needs a session of its own.
