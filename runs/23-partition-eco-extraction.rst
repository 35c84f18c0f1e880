Run 23: the partition's ECO with its own extraction and sizing
==============================================================

Run 20's sign-off run read setup -0.1012 ns at ss on the ``rst_n`` paths to
the merge and add clock gates' enables, where the ECO that made its
database had seen more than +0.5 ns, and 23 pins over the slew limit on one
list input net whose diodes the ECO's own antenna rounds had added. Run 21
found the sizing that clears both but could not route it into run 20's
database. This run is the ECO stage of commit ``5c6056f`` on run 17's
routed database (the route stage's ``6_final.odb``, unchanged since run 20),
at eight threads. Its detailed route did not converge within the session,
so it has no database, GDS or sign-off run.

Diagnosis
---------

The ECO read the route stage's SPEF. Some fan-out buffers of the placement
stage share their name with a net, and the SPEF names that net's inner
nodes ``net:N``, which the timer took for pins of the buffer: it warned
(``STA-1652``) and left those nets with part of their wires. On run 20's
input, the two buffers of the ``rst_n`` tree ahead of the clock gates read
40 and 100 fF where sign-off read 219 and 144 fF::

   ECO's view of 6_final (run 20)       sign-off of 7_eco (run 20)
   input1440 buf_4       0.88 ns        0.89 ns
   net1440_tree1992 buf_8  0.04 pF 0.63 ns   219.0 fF 0.93 ns
   net1440_tree1987 buf_4  0.10 pF 0.52 ns   143.8 fF 0.86 ns
   _25913_ nand2_2       0.84 ns        0.91 ns
   slack                 +0.59 ns       -0.101 ns

So the ECO never saw the miss, and its setup margin of 0.25 ns could not
act on it; the resizer would not have sized for a clock-gating check in any
case (run 21).

Change
------

``flow/lvd_acs/eco.tcl``:

- the buffers that share a net's name get their ``_cell`` suffix first, as
  the ECO already did before writing its netlist, and the ECO extracts the
  route stage's wires itself with the kit's OpenRCX rules (maximum at ss,
  minimum at ff) instead of reading the route stage's SPEF; every signal
  wire is routed again afterwards, so the extraction's loss of the
  router's patches does not reach the ECO database;
- ``repair_design`` works 20% inside the slew and capacitance limits, for
  the diodes that the antenna rounds after the reroute add;
- after the resizer, ``eco_size_setup`` (``flow/common/eco_size.tcl``)
  sizes cells on every endpoint still under 0.25 ns, clock-gating checks
  included, without taking hold at ff below 0.05 ns;
- legalizing and the nets of changed cells use the procedures of
  ``flow/common/eco_route.tcl``.

With its own extraction the ECO read, before any repair::

   ss  setup worst slack -0.136       ff  hold worst slack 0.086
   -0.136  rst_n -> u_gate_merge.u_cell/GATE
   -0.127  rst_n -> u_gate_add.u_cell/GATE
   -0.079  step_metric[14] -> list_out[295]

and 69 slew or capacitance violators at ss. ``repair_design`` found 107
slew and 5 capacitance violations against the tighter limits and resized 99
cells and added 7 buffers; the sizer then took both enables' NAND gates to
nand2_4::

   eco_size: setup _25913_ sky130_fd_sc_hd__nand2_2 -> sky130_fd_sc_hd__nand2_4, u_gate_merge.u_cell/GATE -0.136 -> 0.301 ns
   eco_size: setup _25911_ sky130_fd_sc_hd__nand2_2 -> sky130_fd_sc_hd__nand2_4, u_gate_add.u_cell/GATE -0.149 -> 0.279 ns

Legalizing 108 new or resized cells freed 1,728 cells around them (run 20:
4 and 95).

Detailed route
--------------

Every signal wire (14,505) was routed again at eight threads, with the top's
run 24 routing beside it. The router's counts against run 20's::

   iteration   0       1       2       3       4      5      6      7
   run 20      24,222  18,410  17,880  7,669   3,423  2,065  1,492  1,198
   run 23      45,589  30,324  27,579  13,314  8,784  6,445  5,479  4,887
   minutes     13      11      11      15      10     8      7      10

   iteration   8       9       10      11      12     13     14
   run 20      971     814     335     205     173    86     74
   run 23      3,976   3,316   1,958   1,435   1,052  877    792
   minutes     12      24      35      30      30     27     24

Run 20's route reached no violation after 27 iterations and 1 h 33 min;
this one stood at 792 markers after 4 h 35 min and was stopped there for the
landing, without a database. The partition's GDS, views and sign-off run
stay run 20's.

What differs from run 20 is the repair ahead of the reroute: 99 cells
resized and 7 buffers added for the 20% slew and capacitance margins and two
NAND gates sized, against 4 new or resized cells in run 20, and the
legalizer freed 1,728 cells around them against 95. A repeat of the same
repair alone on the same database, in a scratch session, counted where the
changed cells lie::

   changed by y band (um): 0 61 50 6 100 3 150 12 200 5 250 6 300 4 350 8 400 1
   changed by name: place 2 _ 22 input 75 wire 7

75 of the 106 are input buffers, and 61 lie within 50 um of the south edge,
the dense band of list input buffers and diodes where run 17's ECO had
stuck on moves too. The route's slower start is likely that band's doing,
though not yet shown by a route without it. Next: the ECO keeps the input
buffers' sizes and places, takes its margins on the other nets, sizes the
two NAND gates, and is judged against run 20's counts in its first
iterations.
