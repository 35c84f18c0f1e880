Run 31: the global route's late repeaters spread before the route
=================================================================

Run 27's route left 122 of its 165 markers in one patch of the west arm,
where the global route stage's last slew repair had packed 35 buf_6
repeaters into 30 x 18 um (run 29's record). An ECO on the routed
database could not keep the route's wires (DRT-1010 on read-back), so the
fix went into the global route stage instead. This run is the flow of
commit ``3bd1960`` from run 27's clock tree database (the stages before it
unchanged), on run 20's partition views, six threads to global route and
eight for the route stage.

Fix
---

After the global route stage's last ``repair_design``, the cells that it
added outside the fences move to the nearest 20 um bin with room at half
of the bin's row area (``spread_free_cells`` in ``flow/lvd/setup.tcl``),
and are then legalized::

   [INFO RSZ-0034] Found 288 slew violations.
   [INFO RSZ-0038] Inserted 115 buffers in 111 nets.
   spread_free_cells: 107 of 115 cells moved to a bin with room, by 65.8 um on average; 0 without room within reach

Results
-------

::

   figure                                      run 27      run 31
   global route overflow                       0           0
   global-route wire length                    4.87 m      4.87 m
   antenna diodes, global route stage          18,895      18,895
   functional setup at ss, global route        +1.71 ns    +1.71 ns
   hold at ff, global route                    +0.08 ns    +0.08 ns
   route markers at iteration 12               165         131
   markers in the west arm (x 350-450 um)      122         20
   markers in the south arm (x 1,750-1,800 um) 43          111
   route stage time                            1 h 21 min  1 h 29 min

The router's counts, iterations 0 to 12::

   run 27  31,677 19,752 18,231 6,239 3,295 2,520 2,007 1,751 1,446   972   513   209   165
   run 31  31,388 19,074 18,190 5,465 2,651 2,026 1,470 1,275 1,132 1,014   395   231   131

The west arm's patch is nearly clear, but the south arm's markers, among
the traceback's fenced cells at x 1,746 to 1,800 um, y 550 to 720 um, grew
from 43 to 111 (102 of the 131 are met1 and met2 shorts). More than 200
nets meet the markers (355), so the stage's marker rounds did not run.

Sign-off
--------

The route stage's database was merged with run 20's partition GDS, and a
whole, recorded sign-off run (``signoff run signoff/lvd.toml -j 12
--record``) gave SIGNOFF OPEN, every failure on the pending list::

   check        run 27                        run 31
   slack        pass, +1.302 / +0.031 ns      pass, +1.436 / +0.026 ns
   routing      159 items, 63 shorts          122 items, 38 shorts
   antenna      480 nets                      451 nets
   DRC          33 items                      28 items
   LVS          20 shorts                     14 shorts
   slew at ss   126 pins, worst 1.395 ns      167 pins, worst 1.353 ns
   clock slew   4 pins, 170.71 ps at tt       4 pins, 170.67 ps at tt

The function and logic groups, IR, power, the grid and the crossings pass.
On the sign-off data of both levels (run 20's partition), the project's
checks give flat timing of +0.414 ns at ss and +0.026 ns at ff in the
functional mode, the worst crossing between partitions at +5.321 ns setup
and +0.546 ns hold, four cycles for the traceback read at every bank
(farthest ``u_bank7``, least slack +6.533 ns at ``u_bank3``), the
partition clock pins within 14 ps at ss and 5 ps at ff, and 7,676 bits
through the 12 chains of the routed netlist.

The routed layout: ``runs/img/lvd_route_31.png``, the GDS:
``runs/img/lvd_gds_31.png``, and the congestion map after global route:
``runs/img/lvd_grt_congestion_31.png``.
