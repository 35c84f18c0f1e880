Run 49: the partition's head flow again, and trials on its detailed route
=========================================================================

Run 47's flow was built again from the synthesized netlist on the present
build machine, at the committed thread counts (four, and twelve for the
routing stages). Every stage through global route repeated run 47's
figures: 59.94% usage with no overflow, +0.114 ns setup at ss and
+0.104 ns hold at ff on the global routes, and 402 antenna violations
repaired to none. Synthesis to global route took about 5 minutes.

Cell density
------------

``scripts/tile_density.py`` counts the 25 um tiles whose cells cover more
than a share of the rows (taps and fill left out)::

   database          cells    tiles over 60%   over 70%   over 80%
   global_place.odb  15,134         58               4          0
   place.odb         17,690        134              27          3
   grt.odb           18,622        181              79         16

The tiles over 80% at global route are the pin edges' bands of port
buffers, list input buffers and hold delay cells (90 to 95%).

Detailed route
--------------

Markers after each iteration, from 0::

   iteration   0..9     25,563  20,858  19,739  10,887  6,980  4,640  3,721  3,169  2,618  2,193
   iteration  10..19     1,552   1,199     977     877    692    678    670  1,642    608    417
   iteration  20..29       378     363     347     347    317    317    303    282    262    239
   iteration  30..33       239     236     236     236

Iterations 0 to 16 took 4 to 8 minutes each. From iteration 17 an
iteration took 1 to 31 minutes with one to three of the twelve threads
busy, and the count fell by about 20 an iteration from iteration 25. The
route was stopped at 236 markers after iteration 33, 4 h 52 min after it
started, since the top and sign-off could no longer follow it in the time
left; the run has no routed database.

The markers sit on the compare-select gates. Counting the cells under each
marker of the router's reports::

   master      cells   markers at iteration 10   per cell   at iteration 20
   nand3_1     1,958           526                 0.269          125
   o21ai_0       405            76                 0.188           15
   nand4_1       123            20                 0.163           16
   nand2_1     5,793           441                 0.076           99
   inv_1       1,777           101                 0.057           19
   nor2_1      1,152            52                 0.045           29
   buf_4       1,567            19                 0.012           10

At iteration 20 the route had 378 markers (255 shorts and 122 spacing, 320
of them on met1). At iteration 10 the markers lay in a few interior tiles,
not in the densest: the tile with the most markers ranked 22nd of 342 by
signal pins, and several tiles with more pins and more cell area had none::

   25 um tile (die, um)   markers at it. 10   cells by centre                             cell area
   275, 75                  202               nand2_1 23, nand3_1 13, inv_1 12, buf_4 8   62%
   200, 175                 166               nand2_1 29, nand3_1 12, inv_1 11            60%
   200, 75                  154               nand2_1 24, inv_1 9, clkbuf_2 7             75%
   125, 100                 129               nand2_1 39, nand3_1 12, clkbuf_2 10         74%
   100, 100                  98               nand2_1 34, nand3_1 9, inv_1 7              80%

Trials
------

Each trial changed one setting of the committed flow and was built beside
the route from the same synthesized netlist, at four threads and six for
its own route. None is kept.

=====================================  ==================================================  ==============================
change                                 global route                                        detailed route, markers
=====================================  ==================================================  ==============================
one site right of every cell in        62.21% used, then ``GRT-0232`` (congestion) at      -
detailed placement                     the incremental route after setup repair
the same, and in global placement at   place: 52 tiles over 70% (27 in the flow); stopped  -
a density of 0.65
one site right of ``nand2_1``,         61.19%, no overflow; setup -0.392 ns at ss          -
``nand3_1``, ``inv_1``, ``nor2_1``     (``step_metric[11]`` to ``list_out[267]``), one
                                       list input net at 2.78 ns slew
met1 adjustment 0.3 (0.2 in the flow)  62.37%; setup +0.206 ns; one list input net at      23,221, 18,757, 18,375;
                                       2.81 ns slew (``input754``)                         stopped
met1 adjustment 0.4                    65.44%; setup -0.150 ns at ``scan_out[0]``, one     21,200, 16,273; stopped
                                       list input net at 1.98 ns slew
met1 adjustment 0.5                    ``GRT-0232`` after the first repair                 -
placement density 0.55 (0.60)          59.80%; setup +0.044 ns, hold +0.084 ns; none       26,263, 20,869, 20,364;
                                       over slew                                           1,317 at it. 10, 543 at
                                                                                           it. 14; stopped
one site each side of ``nand3_1`` and  60.34%; setup -0.056 ns at the port of              26,368, 20,242, 19,301;
``nand4_1``                            ``dec_data[46]``; none over slew                    1,131 at it. 10; stopped
the two above together                 60.29%; setup +0.159 ns, hold +0.104 ns; none       25,743, 19,743, 19,311;
                                                                                           stopped
                                       over slew
=====================================  ==================================================  ==============================

The placement density of 0.55 repeated run 45's global route figures and
the first marker count of its route (26,263); run 45's route went on to 422
markers at iteration 20 and 176 at iteration 25, against 417 and 317 in
this run's route, so of the settings tried it is the one to take further.

Result
------

The flow's own route had 1,552 markers at iteration 10; the placement
density of 0.55 had 1,317, and the padding of ``nand3_1`` and ``nand4_1``
had 1,131. With that padding the markers on ``nand3_1`` at iteration 10
fell from 526 (0.269 a cell) to 147 (0.075), and those on ``nand4_1`` from
20 to 7, which suggests that the route is held by the pin access of these
gates beside their neighbours rather than by the densest tiles. That
trial missed setup by 0.056 ns at global route, on a port path that the
padding does not touch, and neither trial was routed to its end.

The two together met setup at global route with 0.159 ns to spare and no
pin over slew or capacitance, so the partition's flow takes both from
this run on. Its route was stopped after iteration 2, level with the
flow's own route so far, so whether it converges faster is still open.

The partition therefore has no routed database yet, and the top and
``make signoff`` wait for it.
