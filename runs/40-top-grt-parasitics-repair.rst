Run 40: the top's last repairs on the global route's parasitics
===============================================================

Run 39c routed the top in 13 iterations with the ECO edits made before the
route, and its sign-off failed on four new or remaining items: hold at ff
(-0.0016 ns), the port registers' skew at ss (0.528 ns), a clock slew at tt
(280.93 ps on one register) and 77 pins over the slew limit at ss. This run
takes its flow (commit ``372d357``) with three changes (commit
``734fc64``), on run 35c's partition views, from synthesis, at six threads
(eight for the route):

- Clock tree stage: a register on any net that feeds one of clk's tree
  buffers moves to the nearest leaf, whatever the net's name. The tree stage
  had done this only for nets named ``clknet_*_clk``, and the repeaters of
  ``repair_clock_nets`` give the pieces of a net other names: the registers
  behind the clock slew misses of runs 33, 37 and 39c sat on such pieces.
  The clock wire limit goes back to 600 um, since at 300 um the south
  arm's output leaf came out 0.53 ns after the mean of the port registers.
- Global route stage: slew and capacitance repaired once more at its end,
  on the global route's parasitics, with a slew margin of 40% and a
  capacitance margin of 20%: run 39c's misses had come out 2.1 to 3.1 times
  their slew on placement estimates and 1.1 to 1.6 times their slew on the
  global route's parasitics.
- Global route stage: hold repaired there at a margin of 0.1 ns, in place
  of 0.05 ns.

The stages' logs::

   stray register: u_bank4/rd_data\[15\]$_DFFE_PN0P_ from net15974 to clknet_leaf_6_clk, 13 um from its driver
   [INFO RSZ-0034] Found 253 slew violations.       (on the global route's parasitics)
   [INFO RSZ-0039] Resized 206 instances.
   [INFO RSZ-0038] Inserted 69 buffers in 70 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   route: global route left 0 tracks of overflow, 1200 allowed
   ... router markers 29,617, 17,665, 16,460, 4,087 ... 21, 21, 0 at iteration 14
   route: 0 markers left, 0 antenna rounds

The route took 36 minutes at eight threads, beside the partition's route in
a clean clone.

Sign-off
--------

A whole, recorded run (``signoff 1.6d``, six jobs), with run 35c's
partition views and the partition's GDS signed off again::

   SIGNOFF FAIL lvd (not signed off): 26 passed; failed: clocks, electrical;
   open: antenna, levels

Both failures are pending rows that matched nothing: the clock slew and the
SRAM capacitance rows of run 37, which this run cleared; they were taken
out of ``signoff/pending``.

==============================  ===========================  ===========================
item                            run 39c                      run 40
==============================  ===========================  ===========================
setup at ss                     +1.425 ns                    +0.905 ns
hold at ff                      -0.0016 ns                   +0.0598 ns
slew at ss                      77 pins, worst 1.268 ns      22 pins, worst 1.164 ns, on
                                                             two nets
capacitance                     none                         none
clock slew at tt                280.93 ps                    129.91 ps (limit 150)
port registers at ss            0.528 ns                     0.263 ns (limit 0.5)
antenna                         443 nets                     466 nets, 219 at partition
                                                             pins, 13 at SRAM pins
routing, DRC, LVS               4 spacing markers; LVS       pass
                                stopped on the partition's
                                new GDS
power                           114.00 mW                    150.35 mW
IR drop                         0.48%                        0.49% (VDD), 0.40% (VSS)
==============================  ===========================  ===========================

The two nets still over the slew limit each run from a partition output
buffer, resized to ``clkbuf_8`` by the repairs, to a spine mouth buffer
about 890 um away with 13 and 7 antenna diodes (``partition_out15047`` to
``spine_mouth_buffer13922``, 1.164 ns at its diodes).

Measurements across the levels
------------------------------

On the two sign-off runs' data (``make check-flat-timing check-traceback
check-hierarchy check-scan-lvd``):

- flat timing, func: setup +0.103 ns at ss (inside ``u_acs3``, as the
  partition alone), hold +0.060 ns at ff; worst crossing between
  partitions +5.405 ns setup at ss (``u_acs1/list_out[375]`` to
  ``u_acs2/candidate[807]``) and +0.579 ns hold at ff; shift passes;
- clock arrivals in the flat analysis: the top's 219 registers on
  partition paths reach their clock 290 ps before the partitions' registers
  at ss (4.005 against 4.295 ns) and 73 ps before at ff;
- traceback read: four cycles at every bank; farthest bank ``u_bank7``,
  2,122 um from the row address register; least address-flight slack
  +7.095 ns at ss, at ``u_bank7``.

Pictures
--------

The global route's congestion map and the routed top:

.. image:: img/lvd_grt_congestion_40.png
   :width: 600

.. image:: img/lvd_route_40.png
   :width: 600
