Run 25: the arm's repeaters left where the placer put them
==========================================================

Run 24's route left 1,180 of its 1,554 markers in one patch of the spine's
west arm. This run traces the patch to run 24's own relocation of cells
outside the fences, narrows that relocation, and judges the change at
placement and global route. It is the flow of commit ``cbb2c9b`` from
synthesis, in a build folder of its own, on run 20's partition views, at
six threads; it was not routed in this session.

Diagnosis
---------

The patch (x 350 to 500 um, y 2,040 to 2,110 um) held 379 repeaters named
``place*``, 376 of them on nets with a partition's pin. Their nets, read
from run 24's routed database::

   place13114  A: u_acs0/list_out[178] (447, 2364), u_acs0/list_lo[178] (478, 2600)
               X: u_acs2/list_lo[178] (478, 1605)             at (462, 2045)
   place12921  A: u_acs0/list_lo[350] (478, 2378), wire15419
               X: u_acs2/list_lo[350] (478, 1827)             at (389, 2097)

The repeaters that drive P2's list inputs from P0's list outputs come from
the timing-driven global placement. ``place_free_cells`` (run 24) moved
every cell of no fence to the mean of its nets' centres, which for these
is the midpoint between P0's pin row and P2's, the same few microns for
all of them. The same four repeaters in run 19's placement (read by run 22)
lay along the arm's east end at y 1,945, 2,037, 2,138 and 2,331 um; in run
24's at y 2,045 to 2,097 um.

Fix
---

``place_free_cells`` now moves only cells that meet a fence's member: the
cells that the fences' move left behind. The others keep the global
placer's place, which counts density.

Results
-------

At the same stages as run 24::

   figure                                      run 24        run 25
   cells moved by place_free_cells             4,219         1,331
   cells in the arm's patch (placement)        535           200 (taps 130)
   global-route wire length at placement       4.67 m        4.73 m
   functional setup at ss after the clock tree +1.46 ns      +1.82 ns
   global route overflow (summary)             0             218
   global-route wire length                    4.87 m        5.04 m
   antenna diodes after global route           20,265        26,535
   functional setup at ss, global route        +0.74 ns      +1.40 ns
   hold at ff, global route                    +0.07 ns      +0.06 ns
   stray cells outside their fence, global     587           603
   route

The patch keeps 70 repeaters, as run 19's placement did. The global route
now overflows again, by 179 tracks in the 107 cells of its report, all at
the partitions' corner pins beside the spine's centre: 150 along the top of
P2 (y 1,800 to 1,850 um, x 455 to 1,000 um), 26 at P0's corner (x 450 to
500 um, y 2,300 to 2,400 um) and 3 near the spine's centre; run 19 overflowed by
about 150 of its 490 there. The nets that the report names are the
partitions' list nets and their repeaters' nets; the placer's repeaters
lie along the arm's east end beside those pins, as in run 19.

So neither placement of these repeaters serves: on one spot they block the
detailed route (run 24), and at the pin rows' ends they overflow the global
route. Next, the repeaters of nets between two partitions get places spread
along the arm's length, between the two pin rows, and the choice is judged
at global route and by a route. This run was not routed.

The congestion map after global route: ``runs/img/lvd_grt_congestion_25.png``.

Registers on upper clock tree levels
------------------------------------

Run 24's sign-off clock slew miss (354.64 ps at tt on 5 of 2,108 clock
pins) and run 22's (558.9 ps on 1) start at a register that the tree
builder left among the inputs of an upper level's leaf buffers: in run 24,
``candidates[714]`` on ``clknet_4_14__leaf_clk`` with nine clkbuf_16 loads,
about 730 um from that net's driver. The clock tree stage
(``flow/lvd/cts.tcl``) now moves every register on an upper level of clk's
tree (nets ``clknet_..._clk`` other than ``clknet_leaf_*``) to the leaf net
whose driver is nearest to it. The ring's shallow tree has no separate leaf
level and is left alone. On run 25's placement the builder left no such
register (``stray registers: 0``); on run 24's placement, in a scratch run
of the same stage, it moved the one::

   stray register: u_traceback/u_candidate_buffer/candidates\[714\]$_DFFE_PN0P_ from clknet_4_14__leaf_clk to clknet_leaf_104_clk, 24 um from its driver

with the stage's functional setup unchanged (+1.46 ns) and no register left
on an upper level. Neither database was routed with it.
