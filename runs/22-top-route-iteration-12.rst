Run 22: run 19's detailed route to the router's twelfth iteration, GDS and sign-off
===================================================================================

Run 19 stopped halfway through the router's twelfth iteration, so the taller
outline had no routed database. This run is the route stage of commit
``4391111`` (``flow/lvd/route.tcl``, unchanged since ``de90a3f``) on run 19's
global route database, carried to GDS and a whole sign-off run. It used
eight threads, as run 19 did.

Run 19's earlier stages came from the flow of commit ``c916e7f``. The only
later change before the route stage, ``de90a3f``, moved the route's own
settings (``route_iterations``, ``route_antenna_rounds`` and the overflow
gate) from ``flow/lvd/settings.tcl`` into ``flow/lvd/route.tcl``; no
earlier stage reads them. The partition views are run 08's, as in run 19;
the GDS merges run 20's partition GDS, whose pins and outline are the same,
and the sign-off run reads run 20's partition Liberty.

Detailed route
--------------

The router repeated run 19's counts exactly to iteration 11, as it should at
the same thread count, and its twelfth iteration took 67 minutes::

   iteration   0       1       2       3       4      5      6      7
   violations  53,423  35,795  33,474  17,034  11,265 8,147  6,762  6,018
   minutes     9       8       7       17      15     12     9      8

   iteration   8       9       10      11      12
   violations  5,423   4,424   2,497   1,634   1,460
   minutes     18      22      22      50      67

The stage took 4 h 36 min. Of the 1,460 markers (met1 742, met2 508, met3
157, met4 31, met5 22), counted in 250 um squares::

   x 250 to 500 um, y 1,750 to 2,000 um   309   spine's west arm, P2's pins
   x 250 to 500 um, y 2,250 to 2,500 um   235   spine's west arm, P0's pins
   x 1,250 to 1,750 um, y 500 to 750 um   513   crossbar fence in the channel
   x 1,250 to 1,750 um, y 0 to 250 um     203   south strip, output logic
   x 1,250 to 1,500 um, y 1,250 to 1,500  110   the spine's south mouth

With more than 1,000 markers the stage takes no antenna round (601 nets
break a rule at the end). Functional setup on the routed wires with
global-route parasitics: -2.00 ns, TNS -4.97 ns; hold +0.00 ns.

.. image:: img/lvd_route_22.png

GDS and sign-off
----------------

The GDS merged the standard cells, the SRAM and run 20's partition GDS with
no missing or orphan cell. ``signoff run signoff/lvd.toml --record``
(signoff 1.6d, twelve jobs):

=============  ===========================================  ==============================
check          run 22                                       run 18
=============  ===========================================  ==============================
crossings      pass                                         fail (235 unlisted)
slack          setup -2.933 ns at ss, 13 endpoints; hold,   setup -4.308 ns; output
               output and shift recovery pass               -1.038 ns; hold -0.00005 ns;
                                                            shift recovery -1.519 ns
clocks         slew 558.9 ps at tt on one pin; port skew    slew 153.8 ps on four pins
               0.550 ns on 7 of 37 port registers
electrical     slew 3,013 / 711 / 55 pins at ss / tt / ff;  12,239 / 2,081 / 680;
               capacitance 20 / 1 / 1                       175 / 47 / 6
antenna        601 nets                                     820 nets
routing        1,406 rule items, 547 shorts between nets    5,660 items, 2,383 shorts
drc            250 deck items                               832
lvs            49 shorts, 77 SRAM edge wires                 135 shorts, 406 wires
=============  ===========================================  ==============================

The verdict is FAIL: slack fails only on three pending rows that nothing
now fails under (removed since), and clocks on the new port skew item;
``levels`` is open while the partition is not signed off. Every other check
passes: lock, design, size, RTL, bench, gate-level simulation, coverage,
mutants, equivalence, structure, placement, macros, grid, power, IR,
corners, parasitics, SDC, constraints, exceptions and goals. A second run
of only slack and clocks (``--only slack,clocks``) with the updated pending
rows reads both OPEN: every item that fails now stands on a row, so every
failing check of the whole run is on the pending list. The shift mode's recovery now
passes under the shift cycle bound that commit ``f01c2a7`` gives
``ring_rst_n``.

Two findings are new in this run. The clock port drives 518.1 fF, with a
2.21 ns transition at ss, against the 353.4 fF that the SDC's buf_4 driver
allows: the tree's first delay cells sit away from the port. And one bank
register, ``u_bank1/write_address[1]``, has its clock pin on a level-4 net
700 um from its driver, which gives the 558.9 ps clock transition at tt.

.. image:: img/lvd_gds_22.png

Measurements across the levels
------------------------------

On both levels' sign-off data (``make check-flat-timing``,
``check-traceback``, ``check-hierarchy``, ``check-scan-lvd``; the partition's
from run 20):

- flat timing, func at ss: setup -2.781 ns on 11 endpoints, the same output
  path as the sign-off run; worst crossing between partitions +5.077 ns of
  setup (``u_acs1/list_out[392]`` to ``u_acs2/candidate[824]``; run 18:
  +3.916 ns); hold +0.062 ns at ff, worst crossing +0.571 ns (run 18:
  +0.528 ns). Shift passes at ss (+1.845 ns) and ff (run 18: -1.519 ns);
- traceback read: four cycles at every bank, farthest ``u_bank7`` at
  2,151 um from the row address register, least address-flight slack
  +6.520 ns at ss;
- partition clock pins spread 58 ps at ss and 26 ps at ff; the top's
  registers on partition paths sit 14 ps after the partitions' registers at
  ss and 15 ps before them at ff (run 18: 301 and 115 ps ahead); the
  partitions' port registers lie within 217 ps of their mean at ss;
- utilization of the top's logic regions after routing: 43.9% to 62.2%
  (``bank3_read`` the highest), crossbar 45.4%, front end 47.7%, output and
  ring 48.5%;
- static IR drop: 0.40% for VDD and 0.42% for VSS in all, 0.38% and 0.41%
  of it at the partition pins;
- scan flush of the routed netlist: 12 chains, 7,676 bits over 1,374 shift
  cycles, pass.

Next: the top needs repair on routed wires (the output path, the clock
port's driver, the stray leaf register) and a converged route. The late
iterations of this route take about an hour each, so the crowded spots
(the west arm's pin edges and the crossbar fence) come first.
