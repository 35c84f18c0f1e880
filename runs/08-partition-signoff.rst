Run 08: first whole sign-off run of the partition
=================================================

``signoff run signoff/lvd_acs.toml -j 6`` on the ECO database of run 06 (the
ECO stage of commit ``2ebe884``: two cells upsized, 128 fan-out buffers
renamed) and the GDS streamed from it. The run took about 9 minutes.

The verdict is ``SIGNOFF FAIL``: 25 checks pass, and slack, electrical and
record fail. Lock, design, bench, coverage, mutants, gate-level simulation,
size, equivalence, RTL match, structure, crossings, placement, grid,
routing, antenna, power, IR drop, DRC, LVS, corners, parasitics, clocks,
SDC, constrained and exceptions pass. The control mutant draw reached 15 of
20 this time.

A first attempt stopped in equiv, crossings, rtl, structure and gatesim::

   ERROR: Cannot add cell `\net1440_tree1930' because a signal with the
   same name was already created

since the placement stage's fan-out trees named a buffer and its net alike.
The ECO stage now renames those 128 buffers.

==================================  ==================================
figure                              run 08
==================================  ==================================
setup at ss, func                   -0.074 ns, 2 endpoints, TNS -0.116
hold at ff, func                    +0.096 ns
hold at ss, func                    +0.493 ns
setup at ss, shift                  +37.43 ns
clock latency at ss                 2.63 ns mean
clock skew at ss                    0.324 ns
port registers against their mean   0.224 ns (limit 0.3)
router violations, DRC, LVS         0, 0, clean
static IR drop                      0.017% (0.31 mV)
power on the workload               9.06 mW
die, core                           473.8 x 473.3 um, 462.8 x 462.4 um
cell area, utilization              127,417 um2, 61.2%
wire length                         741,529 um
==================================  ==================================

Setup
-----

The one miss is the enable of the merge clock gate from ``rst_n``::

   6.0000    8.7658 ^ input external delay
   0.9047    9.7190 ^ input1440/X (sky130_fd_sc_hd__buf_4)
   0.8956   10.6146 ^ net1440_tree1992_cell/X (sky130_fd_sc_hd__buf_8)
   0.8556   11.4702 ^ net1440_tree1987_cell/X (sky130_fd_sc_hd__buf_4)
   0.9186   12.3888 v _25913_/Y (sky130_fd_sc_hd__nand2_2)
  -0.7082   12.3264   library setup time
           -0.0736   slack (VIOLATED)

The clock gate takes the clock at 0.94 ns, about 1.7 ns before the
registers' mean, from which the input budget of 6.0 ns is counted, and its
setup time grows to 0.71 ns with the 0.83 ns slew of the nand2. The flow's
own extraction read this path 0.18 ns better (+0.105 ns), so the ECO's 50 ps
of margin did not reach it.

Electrical
----------

At ss, 2,095 pins exceed the 1.5 ns slew limit and 179 the capacitance
limit, all on the nets from the list input buffers to the candidate
register::

   ANTENNA_2277/DIODE   limit 1.500   slew 3.616
   input749/X           capacitance 198.3 fF (at most 81.49)

The flow put the smallest buffer (buf_1) at each list input pin so that the
path from a 0 ns input delay to the candidate register keeps its hold time
without delay cells, and the antenna repair then hung up to a dozen diodes
on each of those long nets.

Record
------

``runs/signoff.csv`` had no row for the partition. A run with ``--record``
writes it, and the file is committed with the run that it records.

What followed
-------------

The ECO stage now repairs slew and capacitance before timing, repairs setup
to a margin of 0.25 ns and hold after both (run 11).
