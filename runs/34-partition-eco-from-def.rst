Run 34: the partition's ECO on its route read from the DEF
==========================================================

Runs 21 and 29 had found that the router cannot take up a route read back
from a saved database (DRT-1010, an unsupported non-orthogonal wire, on
nets that the ECO had not touched), so the partition's ECO stage destroyed
every signal wire and routed again, which took five to six hours (runs 20
to 28). Run 32 found no way round it through the global route stage. This
run reads the route stage's DEF instead: the same wires, in a form that the
router takes up, with guides from a new global route. The route stage's
database is run 17's, unchanged; the ECO stage is the new
``flow/lvd_acs/eco.tcl``, at eight threads.

The list
--------

``flow/lvd_acs/eco_list.tcl`` extracts a routed database at ss and ff,
sizes the drivers of nets over the slew or capacitance limit and the cells
on setup paths under a margin of 0.25 ns (``flow/common/eco_size.tcl``),
and writes the changes as ``flow/lvd_acs/eco_cells.tcl``. On run 17's
route::

   eco_size: electrical input811 sky130_fd_sc_hd__buf_2 -> sky130_fd_sc_hd__buf_4, clean
   eco_size: electrical _16249_ sky130_fd_sc_hd__a21oi_1 -> sky130_fd_sc_hd__a21oi_2, clean
   eco_size: electrical input975 sky130_fd_sc_hd__buf_1 -> sky130_fd_sc_hd__buf_2, clean
   eco_size: electrical input767 sky130_fd_sc_hd__buf_2 -> sky130_fd_sc_hd__buf_4, clean
   eco_size: electrical input725 sky130_fd_sc_hd__buf_1 -> sky130_fd_sc_hd__buf_2, clean
   eco_size: electrical place347 sky130_fd_sc_hd__buf_2 -> sky130_fd_sc_hd__buf_4, clean
   eco_size: setup _25913_ sky130_fd_sc_hd__nand2_2 -> sky130_fd_sc_hd__nand2_4, u_gate_merge.u_cell/GATE -0.136 -> 0.301 ns
   eco_size: setup _25911_ sky130_fd_sc_hd__nand2_2 -> sky130_fd_sc_hd__nand2_4, u_gate_add.u_cell/GATE -0.149 -> 0.279 ns
   eco_size: setup place531 sky130_fd_sc_hd__buf_2 -> sky130_fd_sc_hd__buf_4, list_out[295]$_DFF_PN1_/D -0.079 -> 0.274 ns

Nine cells, setup +0.274 ns and no slew or capacitance violator in that
extraction.

Tries
-----

34a. The DEF read, a global route with congestion allowed, the nine cells
sized, their neighbours within 10 um legalized (205 cells free, 22 moved or
changed, 33 nets), and the router to iteration 20: 475, 102, 72, 50 and
then 26 markers to the end. No DRT-1010. The 26 were all spacing markers
between the clock tree's nets and their neighbours on met1 and met2, under
the tree builder's non-default rule of twice the minimum spacing, which two
marker rounds did not clear; the antenna round then stopped the router
with DRT-0352 (input route guides are congested).

34b. The same with the clock nets' non-default rule removed (14 nets; they
keep their routed wires) and the antenna repair allowed congestion: 430,
54, 23, 15, 15 and 0 markers in six iterations, one antenna net, whose
round routed to 0 with no antenna violation left. The stage, with its
extraction, views and GDS, took 37 minutes. Its own extraction::

   ss  setup worst slack 0.279
   ss  hold  worst slack -0.04
   ff  hold  worst slack -0.064     list_hi[71] -> input975 (buf_2) -> candidate[503]
   max slew      14 pins at 1.61 ns on place249's net (list_out[346] and 13 diodes)
   max capacitance  place249/X 0.21 pF against 0.20

The list input buffers had been the smallest for hold, and input975's new
size took 0.06 ns off its hold path. place249's net, rerouted as a
neighbour's, had grown.

34c. The list made again on 34b's database, with the first list carried
in, adds place249 (buf_2 to buf_4), and the stage repairs hold to 0.1 ns
after the sizing, on placement parasitics, since the global route's cannot
be estimated while it is incremental (EST-0005)::

   [INFO RSZ-0046] Found 56 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 56 hold buffers.
   eco_legalize: 66 new or resized cells, 860 cells free
   eco_changed_nets: 440 new or changed cells on 771 nets
   eco: 637 wires destroyed

Its route of the 771 nets stood at 330 markers after eight iterations
(5,403, 1,407, 1,205, 740, 466, 416, 375, 330), where 34b's had needed six
to reach none, and it was stopped.

34d. The hold margin at 0.05 ns: one hold buffer, 37 new or changed cells
on 64 nets, 39 wires destroyed. The route went 314, 44, 42, 8, 8 and then
2 markers to iteration 20; two marker rounds (17 nets each) came back to
the same 2, a met1 short between ``metric[335]`` and ``net2116`` at
(165.3, 26.0) um, in the band of list input buffers and antenna diodes at
the south edge. No antenna violation. The stage's own extraction::

   ss  setup worst slack 0.279
   ff  hold  worst slack -0.063     list_hi[71] -> input975 (buf_2) -> candidate[503], as in 34b
   max slew      list_out[358] and a diode at 1.50 ns, at the limit
   max capacitance  no violator

The hold repair on placement parasitics had not seen the path that
input975's new size shortened: the placement estimate of the capture
clock's latency at ``candidate[503]`` differs from the extracted one by
more than the margin.

Sign-off
--------

A whole, recorded run on 34d (``signoff run signoff/lvd_acs.toml -j 10
--record``) gave SIGNOFF FAIL, 20 checks passing; with each miss then
written into ``signoff/pending``, a second whole, recorded run gave SIGNOFF
OPEN, the same 20 passing and the same figures::

   check        run 20                         run 34d
   slack        setup -0.1012 ns, hold +0.082  setup +0.251 ns, hold -0.0787 ns (tt), -0.0711 ns (ff)
   electrical   slew 23 pins (1.631 ns), cap 1 slew 19 pins (1.514 ns), cap 1 (199.4 fF against 198.7)
   routing      pass                           48 of 17,821 signal nets open
   LVS          pass                           48 opens (net376 in 17 pieces, ...)
   parasitics   pass                           48 nets without or with partial parasitics
   grid         pass                           69,948 supply pins on no net
   IR           pass                           cannot run: hold1's supply pins on no net
   antenna, DRC, bench, gatesim, mutants, coverage, equiv, clocks: pass in both

The 48 open nets carry no wire at all in the ECO's DEF (``list_hi[71]``,
from its port to ``input975/A``, among them; counted over the DEF's nets of
more than one pin): the ECO destroyed their wires, and the router, which
counts no marker for an unrouted net, did not route them again. The second
marker round of 34d had already found 11 of its 17 nets without wires. A
global route that gives these nets guides after their wires are destroyed
is what the stage lacks. The grid and
IR failures come from the DEF read: it carries no global connection rules,
so the ECO's ``global_connect`` tied nothing, and every cell it added or
resized, and the fill, stand on no supply net in the database (their rails
abut in the layout, and DRC passes).

What is left
------------

34d is the partition's current database. Three things remain for
the ECO: guides for every net whose wires it destroys, the global
connection rules that the DEF does not carry, and hold judged on extracted
wires. The
route read from the DEF can be extracted in the ECO's own session before
anything changes, so the sizing, the electrical repair and the hold repair
can all read the routed wires there, without a list made in a session of
its own; the cells it changes in the pin-edge band should stay few.
