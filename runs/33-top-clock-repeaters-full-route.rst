Run 33: clock wire repeaters, and the top's route to no marker
==============================================================

Run 31 left the top's route at 131 markers after the router's twelfth
iteration, still falling, and four clock pins at 170.67 ps of slew at tt
under one level-4 clock net of the south arm. This run is the flow of
commit ``8976e67`` from run 31's placement database (the stages before the
clock tree unchanged), on run 20's partition views, six threads to global
route and eight for the route stage.

Changes
-------

- Clock tree stage: ``repair_clock_nets -max_wire_length 600`` on the
  register tree, before the banks and the partition branch join it. Left to
  its default, the repair takes the resizer's limit for the clock buffer
  (7,631 um) and repairs nothing; at 600 um it put 19 repeaters on 10 nets::

     [INFO RSZ-0047] Found 10 long wires.
     [INFO RSZ-0048] Inserted 19 buffers in 10 nets.
     balance: partition view 2.180 ns, taken as 2.180 ns, 1 delay cells, gap 0.023 ns

- Route stage: the router goes on to iteration 24 (run 31 stopped at 12),
  with ``route_clean``'s marker rounds after it.

Route
-----

The router's counts, iterations 0 to 22::

   run 31  31,388 19,074 18,190 5,465 2,651 2,026 1,470 1,275 1,132 1,014 395 231 131
   run 33  31,344 18,870 17,771 5,731 2,705 1,802 1,326   934   757   628 294 137 115
           50 39 36 36 36 36 12 9 9 0

It reached no marker at iteration 22, after 1 h 44 min of routing (the
stage took 1 h 47 min at eight threads). The global route left one track of
overflow. No antenna round was taken (the stage's setting, see the
antenna row below).

Sign-off
--------

The route stage's database merged with run 20's partition GDS, and a whole,
recorded run (``signoff run signoff/lvd.toml -j 3 --record``)::

   check        run 31                        run 33
   slack        pass, +1.436 / +0.026 ns      pass, +1.376 / +0.040 ns
   routing      122 items, 38 shorts          pass (router violations 0)
   DRC          28 items                      pass (0)
   LVS          14 shorts                     pass
   antenna      451 nets                      517 nets
   slew at ss   167 pins, worst 1.353 ns      111 pins, worst 1.293 ns
   capacitance  pass                          1 pin, u_bank6's SRAM dout1[1], 30.11 fF against 27.56
   clock slew   4 pins, 170.67 ps at tt       5 pins, 221.93 ps at tt
   power        147.9 mW                      148.2 mW
   IR drop      -                             0.49%

The verdict was FAIL only because the pending rows of routing, DRC and LVS
no longer matched a failure; they were removed. Otherwise the run is open on
antenna, clock slew, the electrical limits and levels.

Own checks
----------

On this run's sign-off data and run 20's partition sign-off data (its
views run 20's as well), ``make check-flat-timing check-traceback
check-hierarchy check-scan-lvd``::

   flat timing, func   setup +0.414 ns at ss, hold +0.040 ns at ff (run 31: +0.414, +0.026)
   worst crossing      +5.435 ns setup at ss, +0.563 ns hold at ff (run 31: +5.321, +0.546)
   shift mode          passes at ss and ff
   traceback read      four cycles at every bank, farthest u_bank7 (2,105 um),
                       least address-flight slack +6.815 ns at u_bank3 (run 31: +6.533)
   clock pins          spread 30 ps at ss, 14 ps at ff (run 31: 14 and 5)
   partition paths     the top's registers 669 ps before the partitions' at ss,
                       200 ps at ff (run 31: 652 ps at ss)
   IR drop             0.39% VDD and 0.42% VSS across both levels
   scan                7,676 bits through 12 chains of the routed netlist

Clock slew
----------

The repeaters cleared the south arm's traceback pins. The five pins now over
the limit hang on ``net14015``, driven by ``wire14019``, a buf_12 that the
repair put on ``clknet_4_1__leaf_clk``; the net runs 444 um, from
(943, 94) to (1,115, 537) um, down to ``u_bank4``'s SRAM clock pin, which
the stage joins to the leaf net of the bank register nearest to it after the
repair. The repair has to run again after the banks join, or the bank pins
join before it.

Antennas
--------

Of the 517 nets, 282 end at partition pins and 353 break the rule on met3.
The worst are the tie nets ``_0_`` and ``_1_`` to the partitions'
``part_index`` pins (``_1_`` at 7,235 against 2,774 on met3), each run from
one tie cell to pins of several partitions. The partition's ECO (run 34)
found that the router takes up a route read from the DEF, where it refused
the saved database (DRT-1010), so an antenna repair on the top's DEF is now
possible.

The routed layout: ``runs/img/lvd_route_33.png``, the GDS:
``runs/img/lvd_gds_33.png``, and the congestion map after global route:
``runs/img/lvd_grt_congestion_33.png``.
