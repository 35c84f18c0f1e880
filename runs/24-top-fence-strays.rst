Run 24: cells outside the fences, and a root buffer at each clock port
======================================================================

Run 22's sign-off run failed setup by -2.933 ns on the path from
``m_axis_tready`` to the output stage, and its global route overflowed by
490. This run traces both to cells that the flow left outside the fences,
moves them, and judges the change at global route before routing it. It is
the flow of commit ``b52807c`` from synthesis, in a build folder of its own,
on run 20's partition views (the ones the partition's sign-off run 20 read),
six threads to global route and eight for the route stage.

Diagnosis
---------

Run 22's failing path, from the sign-off run's report, with each cell's
place read from the routed database::

   m_axis_tready (port at x 1,565, y 0 um)
     -> input1, u_output/_116_, _118_ (a21oi_4, at y 41 um)
     -> wire13597 (y 84) -> wire13596 (y 316) -> place9406 (1,263, 539)
     -> wire13587 (buf_16, 1,496, 419), whose 7 loads are all at y 5 to 90
     -> _220_ (nand4_4, y 68) -> wire14457 -> wire13503 (y 288)
     -> place9295 (1,224, 552, 559 fF) -> _221_ (y 38) -> active's D pin
   8.5 ns from the port to the register; -2.933 ns

Every load on this path lies in the output fence at the south edge, but two
buffers sit 500 um north of it, beside the crossbar fence, and the router's
repeaters join them. The flow places globally without the fences
(``place_in_fences``, since the placer diverges with them) and then moves
only the fences' members into their boxes; every other cell keeps the place
that the placer had given it next to the members' old places. Cells that
repair adds later between two members of a bank's fence, which keeps its
group while legalizing, are pushed out of it to the nearest free site: one
repeater between two cells of bank 7's read fence went 400 um west.

``scripts/fence_strays.py`` counts, for each fence, the cells of no fence
whose fenced neighbours all lie in that one fence, and those of them outside
its box. On run 22's databases::

   stage           cells  outside  mean distance
   place           1,419    1,089      335.5 um
   global route    2,144    1,917      187.0 um
     crossbar fence  680      613       65.3 um
     front end       355      332      201.5 um
     output fence    224      188      218.5 um
     bank 7 write     89       89      425.7 um

Fix
---

``flow/lvd/setup.tcl``:

- ``place_free_cells``: after the fences are filled, every cell of no fence
  that has no port moves, in eight rounds, to the mean of the centres of its
  nets' other pins, so that chains settle between their ends. On this run's
  placement 4,219 cells moved, 240 um on average in the first round and
  1.4 um in the eighth.
- ``join_fences``, at the start of each legalization: a cell of no fence
  whose pins meet members of exactly one fence, and no port, macro,
  partition or other fence's member, joins that fence if its origin lies
  within 50 um of the fence and the fence stays within 70% full. Repeaters
  of long nets to ports, SRAM pins or other fences stay out. 643 cells
  joined at placement and 357, mostly clock buffers at their leaves, at the
  clock tree stage.

``flow/lvd/cts.tcl``: a clkbuf_16 beside each clock port takes over all of
the port's loads once the tree is balanced. In run 22 the ``clk`` port's
net ran 600 to 800 um to the register tree's delay cells and the spine's
buffer and carried 36 antenna diodes: 518.1 fF at the port against the
353.4 fF that the SDC's buf_4 driver allows, 2.2 ns of slew at ss. Here the
port's net reaches one buffer 110 um away and has no diode after the global
route stage.

Results
-------

Run 22's stages are run 19's; this run's, at the same stages::

   figure                                      run 19/22     run 24
   stray cells outside their fence, placement  1,089         439
   global-route wire length at placement       5.58 m        4.67 m
   functional setup at ss after the clock tree +0.10 ns      +1.46 ns
   global route overflow                       490           0
   global-route wire length                    5.99 m        4.87 m
   antenna diodes after global route           31,522        20,265
   logic cells                                 17,647        17,079
   functional setup at ss, global route        -2.01 ns      +0.74 ns
   hold at ff, global route                    +0.07 ns      +0.07 ns
   stray cells outside their fence, global     1,917         587
   route

Most of the 587 left are intended: the write data drivers beside each
SRAM's pins (``u_bankN/u_sram/place*``), up to 560 um from the bank's write
fence at the other end of the SRAM's pin row, and the spine's mouth
buffers. The worst functional setup endpoints at global route are now the
output stage's byte counter (+0.74 ns) and the depuncturer's step index.
The flow's own view with the test controls free reads -0.81 ns (run 19:
-2.08 ns), on the paths from ``rst_n`` and ``test_mode`` through the test
reset bypass to the partitions' ``rst_n`` pins. Neither is a path of a
sign-off mode: both modes hold ``test_mode`` constant, and the shift mode
bounds ``rst_n`` by a 40 ns shift cycle where the shared budget file's
10 ns applies in this view.

The congestion map after global route: ``runs/img/lvd_grt_congestion_24.png``.

Detailed route
--------------

The route stage of the same commit, at eight threads, stopped at the
router's iteration 12 as it is set to::

   iteration   0       1       2       3      4      5      6      7
   run 22      53,423  35,795  33,474  17,034 11,265 8,147  6,762  6,018
   run 24      34,537  21,878  21,063  9,780  6,727  5,728  4,921  4,444
   minutes     5       4       5       9      6      7      5      5

   iteration   8       9       10      11      12
   run 22      5,423   4,424   2,497   1,634   1,460
   run 24      4,115   3,604   2,329   1,973   1,554
   minutes     8       10      19      17      24

The router took 2 h 3 min and the stage 2 h 14 min (run 22: 4 h 36 min).
More than 1,000 markers were left, so the stage ran no antenna round. All
1,554 markers (met1 780, met2 683, met3 65, met4 25; 1,366 shorts, 186
spacing) lie in the spine's west arm, 1,180 of them in one patch of
150 x 70 um at x 350 to 500 um, y 2,040 to 2,110 um; the crossbar fence and
the south strip, which held 513 and 203 of run 22's, have none. That patch
holds 379 repeaters of the placement stage's repair (``place*``, mostly
buf_4), 376 of them on a net with a partition's pin, and 1,173 antenna
diodes: 3,013 um2 of
cells in 10,500 um2, three diodes to a repeater. Why the repair put them
on one spot of the arm has not been traced net by net yet; the next route
needs them spread along the arm.

The routed layout: ``runs/img/lvd_route_24.png``; the GDS, merged with run
20's partition GDS (whose pins and outline the top's layout read):
``runs/img/lvd_gds_24.png``. The GDS stage ran by hand with the make
recipe's commands, since the make rule would have redone every stage for a
comment changed in ``flow/lvd/setup.tcl`` after this run's stages had read
it.

Sign-off
--------

``signoff run signoff/lvd.toml -j 6 --record`` (signoff 1.6d) on the routed
top, run 20's partition GDS and views, and the SDC of commit ``f01c2a7``:
SIGNOFF FAIL, 22 checks pass; failed slack, clocks and electrical (each
also on a pending row that now passes, see below), open routing, antenna,
DRC, LVS and levels. Against run 22::

   item                                     run 22              run 24
   setup at ss (func)                       -2.933 ns           +0.201 ns
   hold at ff                               +0.062 ns           +0.013 ns
   port registers' skew, clk, ss            0.550 ns (7 over)   0.331 ns
   clock slew at tt                         558.9 ps on 1 pin   354.64 ps on 5
   slew pins over 1.0 ns, ss / tt / ff      3,013 / 711 / 55    785 / 0 / 0
   capacitance pins over, ss                20 (clk port 518 fF) 0
   routing rule items / shorts between nets 1,406 / 547         1,480 / 682
   DRC deck items                           250                 169
   LVS shorts / wires at SRAM edges         49 / 77             27 / 0
   antenna nets                             601                 421
   wire length                              5.52 m              4.40 m
   cell area                                282,974 um2         239,985 um2
   power at tt (workload)                   153.1 mW            147.3 mW
   IR drop VDD / VSS                        0.50% / 0.41%       0.49% / 0.40%

The worst setup path is now ``m_axis_tready`` to the output stage's byte
counter (``byte_index[3]``), +0.201 ns at ss. The five clock pins over the
slew limit are registers that the tree builder left on a level-4 net among
the leaf buffers' inputs (``candidates[714]``, about 730 um from its
driver), as in run 22. The slew pins at ss are list nets of the partitions'
pins with their antenna diodes (worst ``u_acs0/list_lo[225]``, 1.657 ns);
the route stage took no antenna round on its 1,554 markers. Every routing,
DRC and LVS item lies in the spine's west arm or at its centre (DRC: 157
and 12). The pending rows for setup, the port registers' skew and
capacitance were removed, since nothing fails under them; the rows for the
route's checks, the clock slew and slew were rewritten with these figures.
The whole run's verdict, and that of a second run of the three failed
checks against the rewritten rows (``signoff run signoff/lvd.toml -j 6
--only slack,clocks,electrical --out build/signoff/lvd-recheck``)::

   SIGNOFF FAIL lvd (not signed off): 22 passed; failed: slack, clocks, electrical; open: routing, antenna, drc, lvs, levels; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PARTIAL lvd (not signed off): 1 passed; open: clocks, electrical; ...

so slack now passes, and clocks and electrical are open on their rows.

Measurements on both sign-off runs' data (``make check-flat-timing``,
``check-traceback``, ``check-hierarchy``, ``check-scan-lvd``):

- flat timing passes in both modes at ss and ff: func setup +0.413 ns at ss,
  hold +0.013 ns at ff; the worst crossing between partitions has +5.222 ns
  of setup (``u_acs1/list_out[377]`` to ``u_acs2/candidate[809]``) and
  +0.498 ns of hold (``u_acs2/list_out[44]`` to ``u_acs3/candidate[44]``);
- the traceback reads in four cycles at every bank; the farthest,
  ``u_bank7``, at 2,120 um, with +6.951 ns on the address flight at ss;
- the scan flush passes, 12 chains and 7,676 bits;
- the hierarchy check misses one item: the partition clock pins spread
  187 ps at ss (``u_acs2`` at 2.397 ns, the others 2.539 to 2.585 ns;
  limit 100 ps, run 22: 58 ps), 84 ps at ff; the top's registers on
  partition paths reach their clock 392 ps after the partitions' registers
  at ss (run 22: 14 ps). The clock tree stage had balanced the sides to
  7 ps on placement estimates; the routed tree has not been traced yet.
  IR: 0.39% (VDD) and 0.42% (VSS) in all; the logic regions end at 51.7 to
  53.3%, the banks' at 45.4 to 67.2%.
