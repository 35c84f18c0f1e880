Run 21: a sizing ECO on the partition's routed ECO database
===========================================================

Run 20's sign-off run left the partition with two kinds of miss: setup
-0.1012 ns at ss on the ``rst_n`` paths to the merge and add clock gates'
enables, and 23 pins over the slew limit with one over the capacitance
limit, all on one net. This run looked for the smallest change that clears
both, and tried to route it into run 20's database without the first ECO's
full reroute, which takes four and a half hours.

Diagnosis
---------

Both misses sit behind weak cells driving long wires, read from run 20's
database with the sign-off run's own parasitics::

   rst_n -> input1440 (buf_4, 5 loads, 247.7 fF, slew 1.07 ns)
         -> net1440_tree1992_cell (buf_8) -> net1440_tree1987_cell (buf_4)
         -> _25913_ (nand2_2, 99.1 fF, slew 0.82 ns, at (437.5, 40.8) um)
         -> u_gate_merge.u_cell/GATE (at (230.0, 223.0) um)   -0.125 ns
   place350 (buf_2, at (102.6, 424.3) um) -> net350: 21 antenna diodes and
         list_out[355]'s D pin at y = 10 to 60 um, 1.63 ns slew, 214.6 fF

The resizer's ``repair_timing`` found the two enable endpoints and changed
nothing (``RSZ-0062``): it does not size for a clock-gating check. Its
``repair_design`` with a 10% margin resized 19 cells, 17 of them list input
buffers in the full band at the south edge, where run 17's ECO had stuck.
Sized by hand in a scratch session, ``_25913_`` and ``_25911_`` as nand2_4
gave +0.28 ns, and ``net1440_tree1987_cell`` as buf_8 +0.64 ns.

Sizing
------

``flow/common/eco_size.tcl`` sizes cells in place, one at a time: for each
setup endpoint under the margin it tries every larger drive of every
combinational cell on the worst path, and keeps the narrowest change that
reaches the margin, or else the one that gains most for each site added,
while hold at ff stays above 0.05 ns. Slew and capacitance violators get
their driver sized up one step at a time until the net is clean. On run 20's
database, with the ECO's own extraction::

   eco_size: electrical place350 sky130_fd_sc_hd__buf_2 -> sky130_fd_sc_hd__buf_4, clean
   eco_size: setup input1440 sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_6, u_gate_merge.u_cell/GATE -0.123 -> 0.183 ns
   ss  setup worst slack 0.183      ff  hold worst slack 0.088

Two cells, no new wire and no slew or capacitance violator left at ss in
that session. Legalization with the cells within 10 um free moved eight
neighbours (up to 12.3 um, ``input1243``, ``input1267``, ``input1443``,
``output1453`` and four antenna diodes): 10 cells on 15 nets.

Route
-----

The ECO stage (``flow/lvd_acs/eco2.tcl``, target ``lvd_acs-eco2``)
destroys the wires of those 15 nets, ends the incremental global route and
runs the detailed router. Three ways were tried, none of which finished:

- As it stood, the router's first iteration stopped with ``DRT-1010``
  (an unsupported non-orthogonal wire) on 23 nets that the ECO had not
  touched: second-level nets of the ``rst_n`` tree, the ``scan_en`` tree
  and a few list nets. Their wires in run 20's database are orthogonal; the
  router joins a met1 segment that ends in an extension (``POINT_EXT``) to
  another segment that meets it at a corner. Destroying the named nets and
  starting again stopped on 22, 13, 8, 6 and 5 more nets in turn.
- ``flow/common/ext_junctions.py`` lists every net with that pattern: 324,
  which held all 54 nets that the tries had named. With their wires
  destroyed too (337 nets), the first iteration read 222,714 violations
  (95,818 met2 shorts, 31,789 on met3, 21,040 on met4) and the next two
  220,988 and 220,812: the route does not converge.
- With only the 54 named nets destroyed, the tries went on stopping on 5,
  5, 4, 3, 2, 2, 2, 1, 11, 2, 1, 12, 5 and 5 new nets, two to four minutes
  a try, and the run was stopped after the fourteenth.

A plain ``detailed_route`` on run 20's unchanged database stopped in its
first iteration with ``DRT-1231`` (no access point for
``candidate[641]$_DFF_PN0_/RESET_B``).

Result
------

No database. The partition's GDS, views and sign-off run stay run 20's. The
sizing itself holds: two cells clear every partition miss in the ECO's own
extraction. Next: carry the sizing into the first ECO stage, before its
full reroute, with the margins that this run measured (setup 0.15 ns, hold
floor 0.05 ns), and judge the result by the sign-off run.

The sizing was carried into the first ECO stage in run 23, which does its
own extraction ahead of the repair and sizes with ``flow/common/eco_size.tcl``
before its full reroute. This run's stage (``flow/lvd_acs/eco2.tcl``) and
``flow/common/ext_junctions.py`` left the flow then; they stand in commit
``fc898b7``.
