Run 35: the partition's ECO with guides for every open net
==========================================================

Run 34d left 48 nets without any wire, 69,948 supply pins on no net and a
hold miss at one list input. This run is the ECO stage of run 34 with the
three causes taken out, on run 17's route stage (unchanged), at eight
threads.

Changes
-------

- ``flow/common/eco_detail_route.tcl`` (new): the global router gives
  guides only to nets without a wire, and the detailed router routes only
  nets with guides, so a net whose wires are destroyed after the last global
  route stays open and counts no marker. A scratch session on 34d's DEF
  showed it: a global route gave guides to exactly the 48 open nets, and to
  no other. The new procedure runs a global route after every destruction
  (the ECO's own and each marker round's), counts the nets of two or more
  pins without a wire after each route, and stops the stage with an error
  if any is left.
- The ECO adds the four global connection rules after reading the DEF, so
  that its ``global_connect`` ties the cells it adds or resizes, and the
  fill, to VDD and VSS.
- ``flow/common/eco_extract.tcl`` (new) extracts the route stage's DEF in a
  session of its own, and the ECO reads the SPEF files: extracted in the
  ECO's own session (an early try of this run), the wires came back in a
  form that the router refused, ``DRT-1010`` on ``net1440_tree1965``, a net
  the ECO had not touched. The constraints are read after the parasitics,
  as sign-off reads them. After the listed sizing, design repair runs on
  the extracted wires at 5% margins, and the SPEF is read again, since a
  resized cell's nets lose their parasitics to wire load models
  (``EST-0027``).
- Hold: 34d's miss at ``list_hi[71]`` came from ``net975`` (``input975`` to
  ``candidate[503]``), one of the 48 open nets, on which the timer saw no
  wire. On the extracted route after the sizing the path has +0.129 ns at
  ff, and the hold repair finds nothing under 0.05 ns.

The stage
---------

::

   eco: 10 listed cells sized
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   [INFO RSZ-0033] No hold violations found.
   eco_legalize: 13 new or resized cells, 307 cells free
   eco_changed_nets: 28 new or changed cells on 47 nets
   eco: 46 wires destroyed
   eco_detail_route: 47 nets without a wire get guides

The route went 856, 152, 120, 46, 28, 28, 8, 8, 8, 8 and then one marker
to iteration 20, with no net left open. Two marker rounds (24 nets each)
came back to the same one marker. The antenna check then found one net;
each of two antenna rounds put in 15 diodes and left 62 and then 26 nets
without wires, which were routed again with marker rounds of 59 nets. The
stage took 57 minutes to its database, with extraction, views and GDS
about an hour and ten.

Sign-off
--------

A whole, recorded run (``signoff run signoff/lvd_acs.toml -j 8
--record``), SIGNOFF FAIL, 19 checks passing::

   check        run 34d                              run 35
   routing      48 nets open                         no net open; 2 met1 shorts
   LVS          48 opens                             2 shorts (net347 with net2093, _12765_ with _12858_)
   parasitics   48 nets without parasitics           pass
   grid         69,948 supply pins on no net         pass
   IR           cannot run                           pass
   hold         -0.0787 ns (tt)                      pass, +0.0777 ns
   setup        +0.251 ns                            -0.2237 ns, step_metric[14] -> list_out[339] (2 endpoints)
   slew at ss   19 pins, worst 1.514 ns              45 pins, worst 2.42 ns (diodes of _00259_)
   capacitance  1 pin (199.4 fF)                     5 pins, worst _18239_/Y 332.1 fF against 209.7
   antenna      pass                                 1 net, net375 on met4 (4,224.78 against 3,299.84)
   DRC, bench, gatesim, mutants, coverage, equiv, clocks: pass in both

The rows of grid, parasitics, IR and hold in ``signoff/pending`` now
failed as matching nothing. The new misses all trace to the antenna rounds:
``_18239_``'s net ``_00259_`` (to ``list_out[339]`` and 13 diodes) went
from 93 fF of wire in run 17's route to 317 fF, and carries the setup
miss, the worst slew and the worst capacitance. The ECO stage therefore
takes no antenna round; run 35b is that stage.
