Run 20: the partition's ECO with a full reroute, and its sign-off
=================================================================

Run 17 routed the partition to no violation, but its ECO stage, which
reroutes only the nets of the cells that it changes, stuck at 90 markers.
This run replays the ECO on run 17's routed database with two changes and
carries the result to GDS, views and a recorded sign-off run.

Diagnosis
---------

Replaying the ECO up to its legalization showed where the changed cells
went. Of the seven cells that the repairs changed, four no longer fitted,
and with every other cell locked the legalizer moved three list input
buffers out of the dense band of input buffers and antenna diodes at the
south edge::

   input811  buf_2 -> buf_4   (90.16, 5.44) -> (93.84, 51.68)   46 um
   input767  buf_2 -> buf_4   (116.84, 27.20) -> (109.48, 46.24)  19 um
   input725  buf_1 -> buf_2   (171.12, 10.88) -> (167.44, 27.20)  16 um

Their input nets then crossed that band a second time, and run 17's markers
lay on them (``net767`` with five neighbours on met2). Freeing the cells
within 10 um of each changed cell, in its row and the rows beside it, let
the resized buffers keep their places (95 cells free, 19 moved, none of the
three buffers among them), but a reroute of the changed nets among the kept
wires again stopped at 99 markers, with each later iteration taking over 17
minutes. A try with 20 um and a 15 um displacement limit could not place two
cells at all (``DPL-0036``): the band is full.

A full reroute from the same guides, stopped at the router's iteration 20
as the ECO's routes were, came down to ten met1 shorts (three against the
rails, seven between two nets of the path metric logic at (147, 104) um),
and two marker rounds over the 90 nets around them came back to the same
ten. Run 17's own route had reached no violation only at its 21st
iteration.

Fix
---

``flow/lvd_acs/eco.tcl``: the neighbours of each new or overlapping resized
cell are free during legalization, every signal wire is destroyed after the
incremental global route, and the full route runs all of the router's
iterations. The antenna rounds that follow still stop at iteration 20.

ECO
---

The repairs on run 17's extracted wires found what run 17's ECO had found::

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   eco: 4 new or overlapping resized cells to legalize
   eco: 95 cells free for legalization
   eco: 19 new or changed cells on 28 nets, 11 wires destroyed
   eco: 17763 signal wires destroyed for a full reroute

The full reroute went from 24,222 violations to 0 at its 27th iteration,
close to run 17's own route (23,431 to 0 at the 21st). Two antenna rounds
followed:

=====  ============  ======  =========================================
round  nets found    diodes  route
=====  ============  ======  =========================================
1      32            79      4,446 to 1 by iteration 20; two marker
                             rounds over 116 and 109 nets left 1
2      4             23      997 to 1 by iteration 20; two marker
                             rounds over 83 and 88 nets left 1
=====  ============  ======  =========================================

The check then found no antenna violation. The marker that stayed is a met1
short between net ``_03833_`` and the VSS rail at (243.04, 86.80) um, where
the net joins a NAND2 output to a NAND2 input in the row below across the
rail. The stage took about four and a half hours at eight threads, beside
the top's run 19.

On the ECO's own extraction (``eco_timing.rpt``), setup at ss reads -0.123
ns on ``rst_n`` to the merge and add clock gates' enables, hold at ff
+0.088 ns, and 23 pins over the slew limit at ss (antenna diodes at 1.63 ns
against 1.5 ns). On run 17's wires, before the ECO, the worst path was
-0.079 ns (``step_metric[14]`` to ``list_out[295]``) and the enables were
not among the ten worst, which reached +0.514 ns. The repairs were made on
those wires, and the full reroute changed the reset net's routes
afterwards, so the enable path came back as the worst.

.. image:: img/lvd_acs_route_20.png

.. image:: img/lvd_acs_gds_20.png

Sign-off
--------

The GDS and the views (one session a corner) followed, and the recorded
sign-off run (``signoff 1.6d``, six jobs, about nine minutes)::

   signoff run signoff/lvd_acs.toml -j 6 --out build/signoff/lvd_acs --record

   PASS  lock, design, size, structure, equiv, crossings, placement, antenna,
         parasitics, corners, routing, bench, drc, lvs, grid, coverage, rtl,
         power, ir, gatesim, clocks, exceptions, constrained, sdc
   OPEN  electrical   slew: 23 pins over, worst ANTENNA_3137/DIODE 1.631 ns
                      (at most 1.5), in both modes at ss; capacitance: 1 pin,
                      place350/X 214.6 fF (at most 198.7)
   OPEN  slack        setup/func/ss_100C_1v60: -0.1012 ns, rst_n to
                      u_gate_merge.u_cell/GATE, 2 of 2,730 endpoints
   FAIL  mutants      control: 65 %, 13 of 20 caught (4 others proved
                      equivalent)
   SIGNOFF FAIL lvd_acs (not signed off): 24 passed

The routing, DRC and LVS checks pass, so the met1 short that the router's
own report keeps is not in the layout's checks. Against runs 08 and 15, the
slew misses fell from 2,095 pins to 23 and the capacitance misses from 179
to 1; setup is 27 ps worse on the same path.

The mutant control draw read 13 of 20 on RTL that read 18 in run 15 (with no
RTL change between them). Its survivors are those of the earlier draws: the
add clock gate held open, and the resets of ``dec_valid`` and
``step_merge`` dropped. The row in ``signoff/pending`` carries the figures
of every draw.

Next: a second repair on the ECO's own rerouted and extracted wires, for
the enable path and the diode nets, whose drivers lie outside the full band
at the south edge, followed by a reroute of the changed nets only.
