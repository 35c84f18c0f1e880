Run 23: the partition's ECO with its own extraction and sizing
==============================================================

Run 20's sign-off run read setup -0.1012 ns at ss on the ``rst_n`` paths to
the merge and add clock gates' enables, where the ECO that made its
database had seen more than +0.5 ns, and 23 pins over the slew limit on one
list input net whose diodes the ECO's own antenna rounds had added. Run 21
found the sizing that clears both but could not route it into run 20's
database. This run is the ECO stage of commit ``5c6056f`` on run 17's
routed database (the route stage's ``6_final.odb``, unchanged since run 20),
at eight threads, then the GDS, the views and a whole, recorded sign-off
run.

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
