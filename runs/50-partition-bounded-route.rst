Run 50: the partition's head flow with a bounded detailed route
===============================================================

The partition was built again through global route with the flow of commit
``d449e8e`` (one free site each side of ``nand3_1`` and ``nand4_1`` at every
legalization, placement density 0.55), at four threads and twelve for the
routing stages. Its detailed route then ran with the route stage of commit
``329c717``: the router stops at iteration 16 (``-droute_end_iter``), and
up to three placement ECO rounds follow (``flow/common/marker_eco.tcl``).
A round takes the cells whose outline a marker of the router's report
touches, gives each a free site on either side, legalizes them with every
other cell locked, destroys the wires of the nets on the moved cells and of
the nets at and within 3 um of the markers inside an incremental global
route, and routes again to iteration 16.

Global route
------------

The global route repeated run 49's trial of the same settings::

   ss  setup worst slack 0.159
   ff  hold  worst slack 0.104
   tns max 0.00

with no overflow and no pin over a slew or capacitance limit. The worst
setup path runs from ``step_metric[3]`` through 31 cells to
``list_out[337]``. Synthesis to global route took about 5 minutes.

Detailed route to iteration 16 (run 50a)
----------------------------------------

Markers after each iteration, from 0::

   iteration   0..9     25,743  19,743  19,311  10,341  6,163  4,421  3,934  3,374  2,786  2,413
   iteration  10..16     1,601   1,150     978    781   756    689    593

Iterations 0 to 7 took 4 to 7 minutes each, with about eight of the twelve
threads busy at first and three by iteration 7 (CPU time over elapsed
time); iterations 8 to 16 took 7 to 14 minutes each with one to two and a
half busy. The seventeen iterations took 2 h 1 min.

Against run 49 (flow of ``b710f8c``) the count was higher at iteration 10
(1,601 against 1,552) and lower at iteration 16 (593 against 670). Each
setting alone had given fewer markers at iteration 10 in run 49's trials
(1,131 with the padding, 1,317 with the density), so the two together do
not add up.

``scripts/route_markers.py`` counts the markers whose box touches a cell of
each master (a marker on two cells counts for both)::

   master     cells   at iteration 10   per cell   at iteration 16   per cell
   nand2_1    5,793        487            0.084          168            0.029
   nand3_1    1,958        312            0.159          134            0.068
   buf_4      1,585        126            0.079           64            0.040
   inv_1      1,777        133            0.075           56            0.032
   nor2_1     1,152        127            0.110           51            0.044
   o21ai_0      405         85            0.210           23            0.057
   nand4_1      123         35            0.285           10            0.081

At iteration 16: 383 shorts and 210 spacing markers, 481 on met1, 110 on
met2 and 2 on met3.

The stage then stopped in its first ECO round with an error: the round
named the 170 cells at the markers to the timing graph by ``get_cells`` on a
list of database names, which missed four flops with escaped bus names
(``candidate\[394\]$_DFF_PN0_`` and three more). No database was written,
since the stage wrote none before the rounds.

The same round on the global-routed database with iteration 16's report
(the placement is the same) moved 122 of the 170 cells, at most 44.1 um and
556 um in all, and gave 1,402 nets to route again.

Detailed route again (run 50b)
------------------------------

Commit ``8d9e385`` finds each cell's timing instance by
``sta::find_instance`` and writes the first route's database before the
rounds, and the stage was started again from the same global route at the
same thread count. Its router repeated run 50a's count at every iteration
read so far (25,743, 19,743, 19,311, 10,341, ...), so the first route
repeats exactly at twelve threads.

Commit ``ca47dea`` splits the stage in two: ``route_first.tcl`` runs the
router to iteration 16 and writes ``route_first.odb`` and its marker report,
and ``route.tcl`` takes the ECO rounds, antennas and fill from there, so a
change to the rounds no longer reruns the two-hour first route. The ECO
rounds have not yet been run to their end on a routed database, so whether
they clear the markers is not yet known.
