Run 27: the partitions' repeaters spread along the spine, a clock leg per partition
===================================================================================

Run 24's route stopped at 1,554 markers, 1,180 of them in one patch of the
west arm where 379 partition repeaters sat on one spot, and run 25, which
left those repeaters to the placer, overflowed by 218 in global routing.
This run spreads the repeaters, gives each partition clock pin a leg of its
own, balances the tree on the registers that talk to the partitions, and
repairs slew once more after the last antenna round of the global route
stage. It is the flow of commits ``0930f9e`` to ``7729fac`` from synthesis,
in a build folder of its own, on run 20's partition views, six threads to
global route and eight for the route stage.

Diagnosis
---------

Where the repeaters sat, counted from the placement and global-route
databases of runs 24 and 25 (cells named ``place*`` by region)::

   region (um)                               run 24   run 25
   spine centre, x 479-1000, y 1880-2364      1,221      291
   south arm's top, x 479-1000, y 1700-1880     159      373
   west arm's east end, x 380-479               462      479

Run 25's placer left the spine's centre nearly empty and crowded the south
arm's mouth, and its overflow lay in one row of global-route cells along
the top of the south arm (x 476 to 1,000 um, y 1,842 to 1,849 um), where
every net to P2's and P3's facing pins turns down. Run 24's move to the nets'
mean filled the spine's centre, which routed, but put all P0-to-P2
repeaters on one spot: 177 repeaters in its densest 40 um square.

Run 24's sign-off read 785 pins over the slew limit at ss, on 151 nets: 58
driven from a partition's list outputs and the rest by repeaters, with up to
22 antenna diodes each. On run 24's global-route database a new
``repair_design`` with the stage's margins still found 336 slew violations,
since the stage's last antenna round comes after its repair. ``list[299]``
read 0.15 pF and 0.66 ns at its partition pin on placement estimates and
0.25 pF and 1.6 ns at sign-off.

The partition branch of the tree was one net from a clkbuf_16 at the
spine's centre to the four clock pins, 530 um each: 1.10 ns of slew at ss
on placement estimates, and 187 ps between the pins at sign-off. The balance
took the mean of every register of ``clk``; the 219 registers on partition
paths sit 0.30 ns after that mean on this run's estimates.

Fix
---

- ``place_free_cells`` moves every cell of no fence and no port to its nets'
  mean again, and ``spread_free_cells`` then moves the cells that overfill a
  20 um bin (25% of its free row area) to the nearest bin with room
  (``flow/lvd/setup.tcl``).
- A clkbuf_16 beside the centre buffer drives each partition clock pin over
  a net of its own, and the balance takes the mean arrival of the
  registers on partition paths (``flow/lvd/cts.tcl``).
- After the global route stage's last antenna round, ``repair_design``
  runs once more and only its nets are routed again
  (``flow/lvd/grt.tcl``).

Results
-------

::

   figure                                      run 24      run 25      run 27
   place* in the densest 40 um square          177         51          65
   functional setup at ss after the tree       +1.46 ns    +1.82 ns    +1.43 ns
   partition clock pins at ss (estimate)       -           -           2.079 to 2.082 ns
   global route overflow                       0           218         0
   global-route wire length                    4.87 m      5.04 m      4.87 m
   antenna diodes, global route stage          20,265      26,535      18,895
   slew repair after the last antenna round    -           -           288 nets
   functional setup at ss, global route        +0.74 ns    +1.40 ns    +1.71 ns
   hold at ff, global route                    +0.07 ns    +0.06 ns    +0.08 ns
   route markers at iteration 12               1,554       -           165
   route time to iteration 12                  2 h 14 min  -           1 h 25 min

The router's counts, iterations 0 to 12::

   run 24  34,537 21,878 21,063 9,780 6,727 5,728 4,921 4,444 4,115 3,604 2,329 1,973 1,554
   run 27  31,677 19,752 18,231 6,239 3,295 2,520 2,007 1,751 1,446   972   513   209   165

At iteration 12 the 165 markers were 78 met1 and 82 met2 items (shorts
64 and 63, spacing 14 and 19), 3 met3 and 2 met4.

The congestion map after global route: ``runs/img/lvd_grt_congestion_27.png``.

Antenna round
-------------

With 165 markers left, under the stage's limit of 1,000, the route stage
took its antenna round. ``repair_antennas`` put in 2,772 diodes and 100
jumpers over five passes, and the router started again::

   iteration   0       1       2       3       4
   first route 31,677  19,752  18,231  6,239   3,295
   after round 61,349  28,688  24,943  16,336  13,658

After four iterations and 55 minutes it stood well behind the first route,
and was stopped for the landing. The route stage now takes no antenna round
(commit ``0cef3d3``), and the same route was run again from the global route
database without it, at the same eight threads.

Route and sign-off
------------------

The route stage of commit ``0cef3d3`` repeated the first route exactly, to
165 markers at iteration 12 in 1 h 21 min, and took no antenna round; 122
markers lie in the west arm at x 380 to 455 um, y 2,132 to 2,332 um, beside
P0's south-edge list pins, and 43 in the south arm at x 1,746 to 1,777 um,
y 619 to 697 um. More than 200 nets meet them, so the stage's marker rounds
did not run. The GDS was merged with run 20's partition GDS.

Sign-off ran the layout and timing groups only (``signoff run
signoff/lvd.toml --only layout,timing -j 9``, not recorded), against run
20's partition views::

   check        run 24 (whole run)               run 27
   slack        pass, +0.201 / +0.013 ns         pass, +1.302 / +0.031 ns
   electrical   785 pins over at ss, 1.657 ns    126 pins over at ss, 1.395 ns
   clocks       354.64 ps at tt on 5 pins        170.71 ps at tt on 4 pins
   routing      1,480 items, 682 shorts          159 items, 63 shorts
   antenna      421 nets                         480 nets
   ir, power    pass, 147.3 mW                   pass, 147.9 mW

A second run, ``--only decks -j 5``, read 20 LVS shorts between nets (run
24: 27), one of which merges VDD, VSS and list nets at u_acs0's pins, and 33 DRC
items (m1.2 20, m2.2 10, m1.7 2, m3.2 1; run 24: 169), all at x 398 to 419
um, y 2,312 to 2,322 um beside P0's south-edge list pins. The function, logic and project groups
were not run on this database.

The routed layout: ``runs/img/lvd_route_27.png``, and the GDS:
``runs/img/lvd_gds_27.png``.

Measurements across the levels
------------------------------

On the sign-off run's data, with run 20's partition sign-off data::

   figure                                      run 24          run 27
   partition clock pins' spread, ss / ff       187 / 84 ps     13 / 7 ps
   top partition-path registers vs partitions  +392 ps         -628 ps (ss)
   flat timing, func, ss / ff                  +0.413 / +0.013 +0.414 / +0.031 ns
   worst crossing, setup / hold                +5.222 / +0.498 +5.299 / +0.561 ns
   traceback, cycles at every bank             4               4
   scan flush, top routed netlist              7,676 bits      7,676 bits

The balance now puts the 219 registers on partition paths on the partition
pins plus the view's clock tree path (2.180 ns at ss), but the partition's
own sign-off data gives its port registers a mean insertion of 2.666 ns, so
the top's registers come 628 ps early at ss; setup and hold pass in flat
timing.

Whole sign-off
--------------

A whole, recorded sign-off run on the same database (``signoff run
signoff/lvd.toml -j 7 --record``) gave SIGNOFF OPEN, with 23 checks
passing and every failure on the pending list: routing, antenna (480
nets), DRC (33 items), LVS (20 shorts), clock slew at tt (4 pins),
slew at ss (126 pins) and levels. Setup +1.302 ns, hold +0.031 ns,
power 147.9 mW; the function and logic groups (bench, gate-level runs,
coverage, mutants, equivalence, crossings) all pass on this netlist. The
four clock pins over the slew limit hang on one leaf of
``clkbuf_4_10__f_clk``, a clkbuf_16 that drives 13 leaf buffers over a
990 x 479 um net in the south arm, whose inputs read 1.03 to 1.06 ns at ss.
