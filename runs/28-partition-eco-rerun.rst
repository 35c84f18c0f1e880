Run 28: the partition's ECO again, stopped in its reroute
=========================================================

Run 26's ECO routed clean but its database was lost. This run is the ECO
stage of commit ``35d2d49`` on the route stage's database (run 17's), at
eight threads, which also frees the drivers of port nets over a limit for
the repair. Run 29 and then run 31 of the top ran beside it.

Repair
------

::

   eco: 1365 port buffers and 1365 of their nets kept, 6 drivers of nets over a limit repaired
   [INFO RSZ-0034] Found 29 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0039] Resized 28 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 9 nets.
   eco_size: setup _25913_ sky130_fd_sc_hd__nand2_2 -> sky130_fd_sc_hd__nand2_4, u_gate_merge.u_cell/GATE -0.136 -> 0.301 ns
   eco_size: setup _25911_ sky130_fd_sc_hd__nand2_2 -> sky130_fd_sc_hd__nand2_4, u_gate_add.u_cell/GATE -0.149 -> 0.279 ns
   eco_legalize: 32 new or resized cells, 728 cells free

Against run 26, the repair took four more port nets (29 slew violations
for 25) and legalized 32 cells for 28.

Detailed route
--------------

The full reroute's counts against run 26's::

   iteration   0       1       2       3      4      5      6      7      8      9    10    11    12    13
   run 26      26,066  19,378  19,065  7,986  3,573  2,204  1,784  1,561  1,149  881  347   261   207   105
   run 28      27,299  21,363  20,477  9,553  5,225  3,578  3,066  2,686  2,467  1,972  528  355   308   280

Iterations 8 to 13 took 19, 20, 45, 28, 25 and 27 minutes, with the
router's threads mostly idle (run 26's late iterations had been shorter).
Four small changes to the repair left the route far behind run 26's, which
reached no violation at its 19th iteration. At 280 markers after four hours
and 40 minutes, with three antenna rounds still to come, it could not
finish in the time left and was stopped; no database was written.

What is left
------------

The partition's views, GDS and sign-off stay run 20's. The ECO stage with
its full reroute and antenna rounds takes five to six hours, and its
convergence moves with small changes to the repair, so it has to be
started with six hours or more ahead of it and left alone. A limit on the
first route's iterations, with marker rounds after it, would bound its
time.
