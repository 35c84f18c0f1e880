Run 26: the partition's ECO without touching its port buffers
=============================================================

Run 23's ECO repaired slew and capacitance 20% inside their limits and
resized 75 input buffers, 61 of them in the full band of list input buffers
and antenna diodes along the south edge, and its full reroute stood at 792
markers after 14 iterations. This run is the ECO stage of commit
``b45e946`` on run 17's routed database (the route stage's ``6_final.odb``,
unchanged since run 20), at eight threads, with the top's run 27 routing
beside it.

Change
------

``flow/lvd_acs/eco.tcl`` marks the port buffers (``input*``, ``output*``)
and the nets they drive dont_touch for the repair and clears the marks
before the reroute, so that the antenna rounds can still put diodes on those
nets. Everything else is run 23's ECO: its own extraction, slew and
capacitance 20% inside the limits, setup to a margin of 0.25 ns and the
sizer for the clock gates' enables.

Repair
------

From the ECO's log::

   eco: 1369 port buffers and 1369 of their nets kept
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0039] Resized 24 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 5 nets.
   eco_size: setup _25913_ sky130_fd_sc_hd__nand2_2 -> sky130_fd_sc_hd__nand2_4, u_gate_merge.u_cell/GATE -0.136 -> 0.301 ns
   eco_size: setup _25911_ sky130_fd_sc_hd__nand2_2 -> sky130_fd_sc_hd__nand2_4, u_gate_add.u_cell/GATE -0.149 -> 0.279 ns
   eco_legalize: 28 new or resized cells, 634 cells free

Legalizing moved no cell by more than 3.6 um (run 23: 108 new or resized
cells, 1,728 cells free).

Detailed route
--------------

The full reroute's counts against run 20's and run 23's::

   iteration   0       1       2       3       4      5      6      7
   run 20      24,222  18,410  17,880  7,669   3,423  2,065  1,492  1,198
   run 23      45,589  30,324  27,579  13,314  8,784  6,445  5,479  4,887
   run 26      26,066  19,378  19,065  7,986   3,573  2,204  1,784  1,561

   iteration   8       9       10      11      12     13     14
   run 20      971     814     335     205     173    86     74
   run 23      3,976   3,316   1,958   1,435   1,052  877    792
   run 26      1,149   881     347     261     207    105    50

Run 26 reached no violation at its 19th iteration (run 20: 27th). Three
antenna rounds followed, each routed to no violation::

   round  antenna nets  diodes  router's counts
   1      37            136     7,932 3,645 3,011 1,628 ... 23 16 16 0
   2      8             44      1,452 467 427 249 106 68 52 52 0
   3      3             8       310 115 99 6 1 1 0

after which ``check_antennas`` found no violation, and the ECO filled the
rows (62% utilization) and wrote its database, DEF and netlist.

Lost outputs
------------

The ECO's script was edited on disk while the run was still reading it (the
next section's change), and the run failed in its closing reports
(``invalid command name "eco.odb"``), after writing its database and both
SPEF files. make then deleted the database, DEF and netlist of the failed
target. The partition's views, GDS and sign-off run therefore stay run 20's;
no sign-off run saw this ECO.

Repair left out
---------------

The ECO's report before repair lists four input buffers whose nets were
over the slew limit at ss on the route stage's wires (``input811`` 1.69 ns,
``input975`` 1.63, ``input767`` 1.61, ``input725`` 1.60, against 1.5), which
this ECO kept as they were. Commit ``35d2d49`` leaves the drivers of nets
over a limit free for the repair; on run 17's routed database that frees
those four, ``_16249_`` and ``place347`` and keeps the other 1,365 port
buffers. The next ECO runs with it.
