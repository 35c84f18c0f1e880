Run 39: the top's ECO edits moved ahead of its route
====================================================

Run 37 left the top open on a clock slew at tt, 112 pins over the slew
limit at ss on the partitions' list nets, one SRAM output over its
capacitance limit and 517 nets over an antenna ratio, and the trial ECO of
run 36 could not route the edits that they call for. This run makes those
edits in the stages before routing and routes the top again from its
synthesis, on run 35c's partition views, at six threads (eight for the
route), beside the partition's runs.

Edits
-----

In the placement stage (``flow/lvd/place.tcl``):

- a tie cell (``conb_1``) at each of the eight ``part_index`` pins, in place
  of the two tie cells that the four partitions shared;
- a ``buf_4`` at each SRAM output with a load more than 60 um away (140
  outputs), for the SRAM view's 27.56 fF limit;
- a ``buf_6`` at each partition output whose slew on the placement's
  estimates is over 0.3 ns, after the first repair (1,912 outputs).

In the clock tree stage (``flow/lvd/cts.tcl``): repeaters on the register
tree's wires longer than 300 um, in place of 600 um.

Tries
-----

39a. As above, with repeaters every 300 um in the placement's repair in
place of the partition output buffers (``max_wire_length`` 1,500 um). The
repair put 8,887 repeaters on 5,602 nets, against 420 in run 33, and the
global route overflowed by 4,862 tracks (4,869 in the first pass), 4,745 of
them between 200 and 600 um across and 2,200 and 2,600 um up, in the
spine's west arm beside ``u_acs0``. The route
stage refused to start (its limit is 1,200 tracks).

.. image:: img/lvd_grt_congestion_39a.png
   :width: 600

39b. ``max_wire_length`` back to 1,500 um, and the 1,912 partition output
buffers. No overflow in either global route pass. Read with the global
route's parasitics, ten endpoints of the crossbar and the candidate buffer
stood under zero at ff (worst -0.06 ns, ``u_traceback/crossbar[56]``'s D).

39c. As 39b, with hold repaired once more at the end of the global route
stage, on the global route's parasitics at the 0.05 ns margin (18 buffers).
No overflow; hold +0.05 ns there. The detailed route went from 28,671
markers to none in 13 iterations, 26 minutes at eight threads (run 33: 22
iterations, 1 h 47 min).

.. image:: img/lvd_grt_congestion_39c.png
   :width: 600

Sign-off of 39c
---------------

A whole, recorded run (``signoff 1.6d``, six jobs) with run 35c's partition
views::

   SIGNOFF FAIL lvd (not signed off): 22 passed; failed: routing, drc, lvs,
   slack, clocks, electrical; open: antenna, levels

==============================  ===========================  ===========================
item                            run 37                       run 39c
==============================  ===========================  ===========================
setup at ss                     +1.376 ns                    +1.425 ns
hold at ff                      +0.040 ns                    -0.0016 ns (``u_bank0``'s
                                                             ``rd_data[6]`` to
                                                             ``u_traceback/crossbar[6]``)
slew at ss                      112 pins, worst 1.292 ns     77 pins, worst 1.268 ns
                                                             (``u_acs2/list_lo[266]``)
capacitance                     ``u_bank6`` ``dout1[1]``     none
                                30.11 fF
clock slew at tt                221.93 ps, 5 pins            280.93 ps, 1 pin
                                                             (``u_bank4/rd_data[15]``)
port registers at ss            within 0.5 ns                0.528 ns (``u_output``'s
                                                             ``active`` 0.53 ns after the
                                                             mean)
antenna                         517 nets                     443 nets, 219 at partition
                                                             pins
routing and DRC                 clean                        two m4.2 and two m5.2
                                                             spacing markers
power                           148.33 mW                    114.00 mW
IR drop                         0.49%                        0.48%
==============================  ===========================  ===========================

LVS stopped with an error on ``lvd_acs``: the partition's GDS had been
streamed again by run 38's stage (the same layout, with a new date in its
header), and no sign-off run had judged that file yet. The partition was
signed off again on it before run 40.

Diagnosis
---------

- The slew misses are on nets that the last repair had left at 0.34 to
  0.49 ns on placement estimates, under its 50% margin. Routed, they came
  out 2.1 to 3.1 times that, and 1.1 to 1.6 times their slew on the
  global route's parasitics (``place13048``, a ``buf_2`` 374 um from
  ``u_acs2``'s ``list_lo[266]``: 0.487, 1.129 and 1.265 ns). Most of run
  37's misses, on the partition outputs' own nets, were gone.
- The clock slew miss is a register left on an upper level of the tree:
  ``u_bank4/rd_data[15]`` on ``net15989``, which a repeater of
  ``repair_clock_nets`` drives and which also feeds two leaf buffers and a
  repeater 440 um south. The tree stage moves such registers to a leaf only
  from nets named ``clknet_*_clk``, and the repeater had renamed this one.
  Run 37's miss (``net14015``) was of the same kind, so the 300 um wire
  limit had not been its cure.
- With the 300 um limit the register tree gained 53 repeaters on 17 nets
  (19 on 10 before), and the output logic's leaf in the south arm came out
  0.53 ns after the mean of the top's 37 port registers at ss.
- Hold: the stage had left every endpoint at 0.05 ns or more on the global
  route's parasitics; routed, one came out at -0.0016 ns.

These led to run 40.
