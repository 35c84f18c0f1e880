Run 18: the top's fences spread evenly, routed to a first GDS
=============================================================

Run 16's first detailed route left most of its markers at the crossbar
fence's west end and around the front end, mostly met1 and met2 shorts.
This run read the placement's density there, changed how the fences' cells
are spread and legalized, and routed the top again to the router's fifth
iteration, on run 08's partition views (kept as a snapshot, so that the
partition's own run 17 could go on beside it).

Diagnosis
---------

Run 13's placement, binned in 20 um squares, held the fences' cells very
unevenly: the crossbar fence (46% of its area on average) ran from 1% to
127% of a bin's area, the front end up to 138% and the output ring up to
109%. The piles sat where the markers of run 16 sat.

Two causes were found by replaying the stage on that database:

- the spread put the cells by their rank in x and in y separately, which
  keeps each axis even but not the area;
- detailed placement runs its own group placement on fence members. On
  cells spread evenly (46% in every bin), it moved 5,229 legal cells by
  10.5 um on average and up to 256 um, and left diamond-shaped holes of 1%
  between piles of 130%. The same cells with their groups taken off
  legalized with 0.3 um of average displacement.

Fix
---

``flow/lvd/setup.tcl``:

- ``spread_by_area`` cuts each fence's box in two along its longer side at
  the placer's order, each half's share of the box equal to its share of
  the cell area, down to four cells a box;
- ``legalize`` takes the logic fences' groups off around each
  ``detailed_placement`` and puts them back with the same members. A member
  pushed over its fence's edge is put back inside and legalized again; the
  two that still landed outside stay there, out of their group. The banks'
  fences, three rows tall, keep their groups: without them, legalizing
  pushed their members a row out and back again each time.

The place and clock tree stages call ``legalize`` in place of
``detailed_placement``.

Placement and global route
--------------------------

In 20 um bins after the placement stage's repairs, the crossbar fence reads
a median of 49% and a 90th percentile of 63% (run 13: 44% and 78%), with a
worst bin of 110% where repair buffers stand; the front end and the output
ring read 87% and 84% at worst. Functional setup on placement wires is
+0.50 ns, +0.44 ns after the clock tree, with +0.06 ns of hold.

The placement stage's trial global route::

   met1   27.64%   overflow 19
   met2   34.92%   overflow 38
   met3   30.83%   overflow 629
   met4   23.44%   overflow 20
   met5   21.32%   overflow 371
   Total  29.56%   overflow 1,077 (76 congested cells in the report)

.. image:: img/lvd_place_18.png

The global route stage, after its five antenna rounds (18,126 diodes and
6,138 jumpers)::

   met1 17, met2 151, met3 654, met4 22, met5 342: overflow 1,186
   186 congested cells in the report (200 allowed): 113 of them in the bank
   gap west of bank 4 and bank 0 (x 500 to 750 um, y 0 to 500 um), 44 in the
   south strip, 21 in the spine's west arm
   functional setup -2.43 ns (TNS -7.52 ns), hold +0.04 ns, on the global
   route's wires

Detailed route
--------------

=========  ==========  =========  ==========
iteration  violations  time       run 16
=========  ==========  =========  ==========
0          44,083      7.5 min    48,721
1          28,948      6.0 min    36,933
2          26,682      5.5 min    34,549
3          11,913      12.3 min   22,448
4          7,647       6.8 min    18,808
5          6,063       about 7    16,806
=========  ==========  =========  ==========

The route stage stops at iteration 5 (``route_iterations``). An antenna
round after a route that has not converged reruns the router over every
marker, so the stage now takes none when more than 1,000 markers are left
(``flow/lvd/route.tcl``), and the sign-off antenna check counts what is
left.

The route stage took 5,014 s in all; the router's post-processing after
iteration 5 ran single-threaded for about 20 minutes. The router's report
puts 2,969 of the 6,063 markers in the spine's west arm next to P0's and
P2's corner pins (x 250 to 500 um, y 1,750 to 2,250 um) and 2,018 at the
crossbar fence's west end (x 1,000 to 1,500 um, y 500 to 750 um), against
7,018 there in run 16; the front end, 2,710 in run 16, is now under 100.
3,320 are met1 shorts and 1,289 met2 shorts.

A continuation of the router on the written database (an experiment outside
the flow, to see whether the route converges) stopped in pin access with
``DRT-1231`` on a register's ``RESET_B`` in the reset net, which the stage's
own report had listed with missing routes (``EST-0026``).

The GDS stage merged the cells, the SRAM and run 08's partition GDS in
about two minutes::

   [INFO] All LEF cells have matching GDS/OAS cells
   [INFO] No orphan cells in the final layout

.. image:: img/lvd_gds_18.png

.. image:: img/lvd_route_18.png

.. image:: img/lvd_grt_congestion_18.png

Sign-off
--------

The top's first whole sign-off run (``signoff 1.6d``, six jobs, 26
minutes), on the route above and run 08's partition views::

   signoff run signoff/lvd.toml -j 6 --out build/signoff/lvd --record

The verdict lines, with the failing items' figures::

   PASS  lock, size, design, equiv, structure, placement, bench, rtl,
         parasitics, corners, sdc, constrained, exceptions, macros, gatesim,
         power (146.3 mW), ir, mutants, goals
   FAIL  crossings    235 crossings with no [[crossing]] entry
   FAIL  routing      3 of 21 items passed: 4,814 shorts on met1 to met5
                      (3,039 on met1), 834 spacing, 12 cut items
   FAIL  antenna      820 nets, worst clk at clk_delay_buffer13529/A
   FAIL  slack        setup -4.308 ns at ss (byte_index to m_axis_tdata,
                      17 endpoints), output setup -1.038 ns, hold -0.00005 ns
                      at ff (one endpoint), shift recovery -1.519 ns
                      (ring_rst_n, 82 endpoints)
   FAIL  clocks       153.8 ps of clock slew at tt against 150 (4 pins)
   FAIL  electrical   12,239 pins over the slew limit at ss, 175 over
                      capacitance
   FAIL  drc          832 items (m1.2 323, m2.2 214, m5.2 101, ...)
   FAIL  lvs          135 shorts; 406 wires touch an SRAM's inner met2
   FAIL  levels       the partition's sign-off report says FAIL
   figures: die_area_um2=8.2125e+06 core_area_um2=8.1497e+06
   cell_area_um2=2.0609e+05 wire_length_um=5.0497e+06 power_mw=146.3
   setup_slack_ns=-4.3078 hold_slack_ns=-5e-05 timed_endpoints=20506
   SIGNOFF FAIL lvd (not signed off): 21 passed; failed: crossings, routing,
   antenna, drc, lvs, slack, clocks, electrical, levels

The crossings failure was a gap in ``signoff/lvd.toml``, which listed no
crossing: the entries now give the specification's schemes (synchronizers,
qualified held data, and the two reset synchronizers in the functional
mode), and ``signoff run --only crossings`` passes 5 of 5 items. The other
failures stand in ``signoff/pending`` with these figures.

Measurements across the levels
------------------------------

``make check-measure`` on the two sign-off runs' extracted data (the top's
of this run, the partition's of run 15, on the same run 08 database that
the top placed):

- Flat timing: functional setup -4.308 ns at ss on the top's own output
  path; the worst crossing between partitions +3.916 ns
  (``u_acs1/list_out[257]`` to ``u_acs2/candidate[689]``); hold +0.236 ns
  at ss and -0.00005 ns at ff on one top path, with the worst crossing
  +0.528 ns at ff. Shift mode: -1.519 ns (the ring_rst_n recovery).
  FAIL, as listed.
- Traceback read: four cycles at every bank; the farthest bank is
  ``u_bank7``, 2,171 um from the row address register, with +5.131 ns on
  its address flight at ss. PASS.
- Hierarchy: partition clock pins spread 52 ps at ss and 25 ps at ff, port
  registers within 224 ps of their mean; the top's registers on partition
  paths are clocked 301 ps before the partitions' registers at ss. Static
  drop: VDD 0.01% inside the partition and 0.31% at its pins (0.32% in
  all), VSS 0.02% and 0.36% (0.37%). PASS.

Next
----

The spine's west arm and the crossbar fence's west end still hold most of
the markers, and the top's long nets need repair on routed wires. The
route converged from 44,083 to 6,063 in five iterations of 5 to 12
minutes, so the next pass routes to the end once those two places are
cleared in the global route.
