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
failed as matching nothing. The new misses trace to the antenna rounds:
``_18239_``'s net ``_00259_`` (to ``list_out[339]`` and 13 diodes) went
from 93 fF of wire in run 17's route to 317 fF, and carries the setup
miss, the worst slew and the worst capacitance.

35b, 35c and 35d
----------------

35b. No antenna round. The route ended at one marker again (a met1 spacing
between ``_05447_`` and ``_08955_`` at (125.2, 332.8) um, which two marker
rounds of 24 nets left), with one net over an antenna ratio, and the
stage's own extraction put setup at -0.140 ns on ``step_metric[14] ->
list_out[295]``: design repair had resized ``_22919_`` on that path, and
its output net ``_00215_``, routed again, went from 88 to 190 fF of wire.

35c. No design repair either, so that the ECO changes only the listed cells
and their neighbours (25 new or changed cells, 40 nets). One marker, the
same spacing, and no antenna violation. Sign-off (``-j 10 --record``)::

   SIGNOFF FAIL lvd_acs (not signed off): 20 passed; failed: grid, routing, ir, lvs, parasitics, slack; open: electrical

Every failure but ``electrical`` was a pending row that matched nothing:
routing (the router's one spacing marker is not a sign-off routing item),
LVS, parasitics, grid, IR and hold pass. Setup +0.1027 ns, hold +0.0786 ns.
Open: slew, 24 pins over 1.5 ns at ss (worst ``candidate[547]``'s D pin,
2.047 ns, and its diodes), and capacitance, 3 pins (``input592/X`` 266.1
fF, ``input724/X`` 246.1 fF, against 198.7). ``input592``'s net,
``net592``, was one of the 48 without a wire in 34d, which hid its load.

``flow/lvd_acs/eco_list.tcl`` on 35c's database sized ``input592``,
``input724`` and ``input725`` (to ``buf_4``), ``_14503_`` (setup +0.103 to
+0.316 ns in its extraction) and ``input1440`` (``rst_n``, +0.190 to +0.500
ns at the merge gate's enable): 14 listed cells. 35d is the stage with that
list.

35d. 50 new or changed cells on 90 nets; five markers after the route,
which two marker rounds of 68 nets left (three met1 shorts, two spacings),
eight nets over an antenna ratio, and in its own extraction setup at
-0.247 ns (``step_metric[14] -> list_out[330]``), -0.104 ns at the add
gate's enable, slew up to 2.38 ns and ``place376/X`` at 0.31 pF: each
resized buffer's nets, and its neighbours', were routed again through the
crowded band at the pin edges, and other nets grew. It was not signed off.

Result
------

35c is the partition's database: its list and stage were restored
(``flow/lvd_acs/eco_cells.tcl`` as committed in ``1bf661d``, ``eco.tcl`` without
design repair or antenna rounds), with its outputs and stamps. A second
whole, recorded sign-off run, with the six rows that matched nothing taken
out of ``signoff/pending``, gave::

   SIGNOFF OPEN lvd_acs (not signed off): 26 passed; open: electrical

The partition is open on slew and capacitance at ss on three list input
nets.

What the runs showed: an ECO that routes a net again in the band of list
input buffers and antenna diodes along the pin edges can lengthen it or
its neighbours several times over (``_00259_`` 93 to 317 fF, ``_00215_``
88 to 190 fF), so each repair there moves the misses rather than removing
them. Room in that band, from the floorplan or the route stage, and not
another ECO round, is what the three remaining nets need.
