Pontoon-LVD integration notes
=============================

The decoder ``lvd`` is a hardened sky130hd block that decodes the CCSDS
K=7 code, plain or punctured up to 7/8, at 40 Mb/s from an 80 MHz clock.
It keeps three paths into each state and returns the best one whose CRC-16
passes. Its west arm holds four placed copies of the hardened partition
``lvd_acs``, and its south arm holds eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` survivor banks with the top's own
logic (front end, traceback, output and register ring node) around them.
The outline is an L whose north-east notch is left free for the
demodulator.
The present RTL and flows were laid out at both levels in run 52 (commit
``356378b``) and went through one recorded ``make signoff``; both levels
fail (see Open items). Every figure below is of run 52's layout: from its
sign-off reports, from the project's own checks in the same ``make
signoff``, or from ``scripts/port_figures.tcl``, which times the sign-off
run's database with its parasitics at each pin.

Outline
-------

The die is 3,049.80 x 2,842.40 um, and the notch is 1,570.44 x 1,474.24 um.
The L covers 6,353,546 um2 (6.35 mm2), and its bounding box is
8,668,751.52 um2 (8.67 mm2). The core sits 5.52 um inside the west and east
edges and 5.44 um inside the south and north edges.

==============================  ======================
corner of the outline           x, y (um)
==============================  ======================
south-west                      0.00, 0.00
south-east                      3,049.80, 0.00
notch, east end of south wall   3,049.80, 1,368.16
notch, inner corner             1,479.36, 1,368.16
notch, north end of west wall   1,479.36, 2,842.40
north-west                      0.00, 2,842.40
==============================  ======================

The block routes on met1 to met5, the kit's top metal, so no chip wire can
cross it.

Pins
----

There are 71 signal pins in three groups, all on the outer boundary of the
L. Pins are 1.0 um deep. The met2 pins are 0.14 um wide on a 5.06 um pitch,
and the met3 pins are 0.30 um wide on a 4.76 um pitch. Within a group the
pins run from west to east (or south to north) in the order listed.

=========================  =====  =====  =============================  ==============================================
edge                       layer  pins   pin centres (um)               ports, in order
=========================  =====  =====  =============================  ==============================================
notch south wall           met2   13     x 1,498.91 to 1,559.63,        ``clk``, ``rst_n``, ``sym_first``,
(y = 1,368.16)                           y 1,367.66                     ``sym_valid``, ``sym_ready``, ``sym_data[0:7]``
south die edge (y = 0)     met2   40     x 1,423.47 to 1,620.81,        ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
                                         y 0.50                         ``ring_in_data[0:7]``, ``ring_out_valid``,
                                                                        ``ring_out_data[0:7]``, ``scan_in[8:11]``,
                                                                        ``scan_out[8:11]``, ``m_axis_tready``,
                                                                        ``m_axis_tvalid``, ``m_axis_tlast``,
                                                                        ``m_axis_tuser``, ``m_axis_tdata[0:7]``
west die edge (x = 0)      met3   18     x 0.50,                        ``scan_en``, ``test_mode``, ``scan_in[0:7]``,
                                         y 2,056.66 to 2,137.58         ``scan_out[0:7]``
=========================  =====  =====  =============================  ==============================================

The symbol input faces the demodulator from the notch's south wall, with
``clk`` at x = 1,498.91, about 20 um east of the inner corner, and
``rst_n`` beside it. ``ring_clk`` and ``ring_rst_n`` open the south group
at x = 1,423.47 and 1,428.53. The interface description (Top ports) gives
each port's meaning.

Supply
------

``VDD`` and ``VSS`` reach the block only through its own grid, whose straps
end on the outer die edges. The SRAMs' ``vccd1`` and ``vssd1`` and the
partitions' supply pins join the top's straps where they cross.

=====  ===  ==========  =========  ==============================================
layer  dir  width (um)  pitch      placement
=====  ===  ==========  =========  ==============================================
met1   H    0.48        2.72 rows  standard-cell rails
met4   V    1.6         54.28      VSS 27.14 um west of VDD
met5   H    3.2         27.2       VSS 13.6 um south of VDD, one pair in four
                                   kept over banks and partitions (108.8 um)
=====  ===  ==========  =========  ==============================================

Every strap end on the outer edges is a feed point, 192 for ``VDD`` and 193
for ``VSS``, and the notch walls carry none.

=====  =====================  ========  ========  ============================
layer  edge                   VDD       VSS       span (um)
=====  =====================  ========  ========  ============================
met4   south (y = 0)          55        56        x 32.66 to 3,018.06
met4   north (y = 2,842.40)   10        9         x 494.04 to 982.56 (spine)
met5   west (x = 0)           78        78        y 19.04 to 2,834.24
met5   east (x = 3,049.80)    49        50        y 19.04 to 1,351.84
=====  =====================  ========  ========  ============================

The sign-off power figure is 154.44 mW at tt on the bench's workload run,
about 86 mA at 1.8 V. Of it, 113.55 mW is the eight SRAMs', whose power is
only what their view and the limits' 5 mW per bank state, and each
partition counts with the 9.496 mW of its own sign-off. Power and IR drop
are therefore estimates, and glitch power is left out.

The static drop was computed with ideal supplies at every feed point, so
the chip's grid must hold each strap end at the supply. The specification
(Supply) allows 3% per rail, of which 2.0% is the top's and 1.0% the
partition's.

=====  =================================  ======================  ================
rail   top, worst                         at the partition pins   in all, with the
                                                                  partition's own
=====  =================================  ======================  ================
VDD    0.50% (9.02 mV), ``u_bank0`` SRAM  0.40% (``u_acs3``)      0.41%
VSS    0.42% (7.62 mV), ``u_acs3``        0.42% (``u_acs3``)      0.44%
=====  =================================  ======================  ================

The first column is the sign-off ir check; the other two are the hierarchy
check, which adds the partition's own worst drop (0.01% on VDD, 0.02% on
VSS) to the top's drop at the partition's pins.

Clocks
------

``clk`` runs at 12.5 ns (80 MHz) in the functional mode ``func`` and at
50 ns in the scan mode ``shift``. ``ring_clk`` runs at 50 ns (20 MHz) in
both modes and is asynchronous to ``clk``. The constraints put 0.4 ns of
setup and 0.05 ns of hold uncertainty on both clocks in both modes, with
5% early and late derates on cells and nets, a ``buf_4`` driving every
input (the clock ports included) and 10 fF on every output. With that
driver the ``clk`` pin sees 46.2 fF (its clock buffer and an antenna diode)
and 0.214 ns of slew at ss, and the ``ring_clk`` pin 18.1 fF and 0.101 ns.

Each clock port feeds a ``clkbuf_16`` root buffer. The insertion delays
from the clock pins are:

================================================  ===========  ============  ===========
clock arrival (ns)                                ss           tt            ff
================================================  ===========  ============  ===========
``clk``, mean of the top's 49 port registers      4.006        2.264         1.496
``ring_clk``, mean of the 53 port registers       4.625        2.561         1.704
``clk``, at the four partition clock pins         2.006 to     not measured  0.759 to
                                                  2.035                      0.769
``clk``, mean of the partitions' registers        4.238        not measured  1.558
``clk``, mean of the top's 219 registers on       4.288        not measured  1.603
partition paths
================================================  ===========  ============  ===========

The first two rows are the sign-off clocks check. The clk port registers
lie within 0.274 ns of their mean at ss, against 0.5 ns. The other rows are
the hierarchy check and flat timing across both levels in ``func`` on the
sign-off data, which cover ss and ff only; the copies' own means lie
between 4.223 and 4.257 ns at ss.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own port
registers, not from the clock pin. The chip's registers on these paths
must therefore be clocked level with that mean, so the chip's tree must
reach each clock pin earlier than those registers by the port registers'
insertion delay above (4.006 ns for ``clk`` at ss). Any other balance moves
the difference into the budgets.

The specification (Budgets, Top ports) gives 5.0 ns for inputs, 6.2 ns of
output delay and half the ``ring_clk`` period on the ring ports. At 12.5 ns
with 0.4 ns of uncertainty, an input has 5.0 ns outside and leaves 7.1 ns to
the block, and an output has 6.2 ns outside and must be at its pin 5.9 ns
after the clock. The scan ports and test controls get 2.0 ns in both
modes, since the tester drives them and shift runs at 20 MHz. Minimum
delays are 0 ns everywhere. The slacks below are the worst over each
group's pins, from ``scripts/port_figures.tcl`` on run 52's sign-off
database and parasitics: the functional ports in ``func``, the chain pins
in ``shift``.

=============================================  ==========  =======  ==============  ============
ports                                          clock       budget   setup, ss (ns)  hold, ff (ns)
=============================================  ==========  =======  ==============  ============
``sym_valid``, ``sym_first``, ``sym_data``     clk         in 5.0   +3.229          +0.107
``m_axis_tready``                              clk         in 5.0   +1.465          +0.343
``sym_ready``                                  clk         out 6.2  +3.598          +0.610
``m_axis_tvalid``, ``tdata``, ``tlast``,       clk         out 6.2  +3.598          +0.367
``tuser``
``ring_in_valid``, ``ring_in_data``            ring_clk    in 25    +20.505         +0.084
``ring_out_valid``, ``ring_out_data``          ring_clk    out 25   +23.027         +0.361
``scan_in``                                    both        in 2.0   +44.052         +0.235
``scan_out``                                   both        out 2.0  +43.714         +0.450
=============================================  ==========  =======  ==============  ============

``scan_in[11]`` and ``scan_out[11]`` belong to ``ring_clk``, the other
chain pins to ``clk``. ``scan_en`` and ``test_mode`` are held by case
analysis in both modes (0 in ``func``, 1 in ``shift``), so no path is timed
from them. The resets have no clocked budget. Each must reach its reset
synchronizer within 10 ns in ``func`` (slack at ss: ``rst_n`` +5.053 ns,
``ring_rst_n`` +3.900 ns) and within 40 ns in ``shift``, where it reaches
every register directly (+28.573 ns and +31.687 ns).

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Each must stay low for at least
16 ``clk`` and 4 ``ring_clk`` cycles (200 ns at the nominal clocks), with
both clocks running. At power-up we hold both low together and release them
in any order. The ring node then loads its defaults (length 256, rate 1/2),
the core fetches them, and ``sym_ready`` rises. Software writes
``FRAME_LEN`` and ``RATE`` over the ring, waits for ``STATUS`` bit 0, and
then starts frames.

==============  ================================================================
reset alone     effect
==============  ================================================================
``rst_n``       Clears the FIFO, ACS, traceback, candidate buffer and counters
                and drops every frame in flight. ``sym_ready`` and
                ``m_axis_tvalid`` stay low, and a packet being sent ends
                without ``m_axis_tlast``. After release the core fetches the
                ring's configuration (within 20 ``ring_clk`` cycles while the
                ring node runs), as the registers stand then, and drops beats
                until one has ``sym_first``.
``ring_rst_n``  Holds ``ring_out_valid`` low while the core keeps decoding.
                After release the node reloads its registers from the core and
                forwards nothing until ``ring_in_valid`` has been low a cycle.
==============  ================================================================

Both resets together are covered in the specification (Resets), and resets
during traffic in the interface description (Conflicts).

Test
----

Every flip-flop is a mux-D scan flop, in 12 chains. The partitions' chains
come out on bits 0 to 7 (chain c of ``u_acsp`` on bit 2p + c), the top's
core chains on bits 8 to 10 and the ring node's chain on bit 11.

======  =================  ==========  ==================
bits    chains             clock       flops
======  =================  ==========  ==================
0-7     two per partition  clk         682 each
8-10    top core           clk         729, 729 and 728
11      ring node          ring_clk    137
======  =================  ==========  ==================

That is 7,779 scan flops, and no chain is longer than the 1,100 that the
specification allows. To shift, the tester sets ``test_mode`` and
``scan_en`` to 1 and runs both clocks at 20 MHz. ``test_mode`` passes each
reset straight past its synchronizer and holds the banks' chip selects
inactive, so the chains do not test the SRAMs, and the block contains no
memory self-test. The only clock gates are the two ``sdlclkp_4`` in each
partition, whose test enable is ``scan_en``, so they stay open while
shifting. The tester changes ``rst_n`` and ``ring_rst_n`` only between
shift bursts, at least one shift cycle before the next clock edge.

The scan flush check shifted a pattern (each chain's length plus at least
eight bits) through every chain of run 52's routed netlists and compared
7,900 bits over 1,469 shift cycles without a mismatch. Sign-off times
``shift`` at +4.992 ns of setup at ss and +0.079 ns of hold at ff. Capture,
with ``test_mode`` high and ``scan_en`` low, is no mode of the constraints,
but its register paths are those of ``func``, timed there at 12.5 ns.

Survivor SRAM timing
--------------------

The kit ships the SRAM with a typical Liberty view only (tt, 1.8 V, 25 C).
The flow now scales it by how far the kit's ``dfxtp_1`` and ``buf_4`` move,
with a late derate of 1.975 at ss and an early derate of 0.592 at ff, as
the specification describes (Budgets, SRAM timing views). Every SRAM figure
is an estimate, since the macro has not been characterized at any corner.

Run 52's sign-off and the checks on its data time the SRAM with these
scaled views. The worst slacks at the eight banks' pins in ``func``, from
``scripts/port_figures.tcl`` on the sign-off database and parasitics:

============================================  ==============================
SRAM path                                     least slack, bank
============================================  ==============================
read data to the read register, setup at ss   +2.850 ns, ``u_bank3``
address flight into the macro, setup at ss    +6.175 ns, ``u_bank3``
                                              (+6.667 ns at ``u_bank7``,
                                              the farthest)
write data into the macro, hold at ff         +0.112 ns, ``u_bank0``
write data into the macro, hold at ss         +0.448 ns, ``u_bank0``
============================================  ==============================

The traceback check reads the same address-flight and read-data slacks
stage by stage, and the read takes four cycles at every bank. The top's
worst setup (+1.075 ns at ss, in the front end) and hold (+0.079 ns at ff,
in the step sequencer) are not on SRAM paths. The SRAM arcs of the top's
hand-off Liberty are estimates as well.

Antennas at the pins
--------------------

The placement stage puts a buffer at every signal port, and the sign-off
electrical check finds no port that meets logic without one. Hold repair
put a ``dlygate4sd3_1`` first on 15 inputs. No diode is placed at a pin on
purpose, but the global route stage's antenna repair left a ``diode_2`` on
10 input nets. The first cells behind each input, from
``scripts/port_figures.tcl`` on run 52's sign-off database, with the gate
area of each cell's input in the kit's LEF:

====================================================  ===================  ========  ===========================
inputs                                                first cell           gate um2  diode on
====================================================  ===================  ========  ===========================
``ring_in_data``, ``sym_data[1:5]``, ``scan_in[8]``,  ``dlygate4sd3_1``    0.126     ``sym_data[1,3,4]``
``scan_in[11]``                                                                      (two on ``sym_data[1,4]``)
``sym_data[7]``                                       ``buf_2``            0.159     ``sym_data[7]``
``sym_valid``, ``sym_first``, ``sym_data[0]``,        ``buf_4``            0.2475    ``sym_data[0]``
``ring_in_valid``, ``scan_in[2,3,10]``
``m_axis_tready``, ``ring_rst_n``, ``sym_data[6]``,   ``buf_6``            0.495     ``m_axis_tready``,
``scan_in[6,7,9]``                                                                   ``ring_rst_n``,
                                                                                     ``sym_data[6]``
``scan_in[0,1,4,5]``                                  ``buf_8``            0.7425
``clk``, ``ring_clk``, ``scan_en``, ``test_mode``     ``clkbuf_16``        0.852     ``clk``, ``test_mode``
``rst_n``                                             ``buf_16``           1.485
====================================================  ===================  ========  ===========================

Outputs are driven by buffers, whose drain diffusion protects the chip's
wire.

The top's own antenna check is open on run 52, with 397 nets over a ratio
(see Open items), none of them a port net. The ratios are those of the
block's wire alone, so the chip must protect every input. Until the
hand-off abstract has been checked for the gate area behind each pin, take
0.126 um2 for every input and place a ``diode_2`` beside each input pin on
the chip's side, or bring the chip's wire up a layer next to the pin.

Hand-off views
--------------

``make handoff`` writes the hand-off set into ``build/handoff`` from the
signed-off databases and the sign-off runs' own outputs, and never rebuilds
a layout for it. Every view is made for both levels, and each is read back
by the tools before the manifest is written. No hand-off set has been
recorded in a run yet.

=============  ==================================================================
view           how it is made
=============  ==================================================================
GDS            the top streamed from its routed DEF with the cells, the SRAM and
               the partition's own GDS, which it places four times
LEF abstract   from the final database, with the top's obstructions cut to the L
               and checked to leave the notch free
Liberty        ss, tt and ff, each corner written by a tool run of its own, so no
               arc takes another corner's delays
netlist        with and without supply pins, the sign-off runs' netlists unchanged
SPEF           ss 100 C, tt 25 C and ff -40 C, from the sign-off runs
SDC            ``func`` and ``shift``, each written out whole with every value
               resolved, so it sources nothing
manifest       checksum of every file, the commit and the runs
=============  ==================================================================

Open items
----------

These are open or unchecked, from the sign-off pending list and the README:

- Run 52 (the present RTL and flows) fails sign-off at both levels. The
  partition keeps the first detailed route of run 50, 593 router markers
  after iteration 16, from which its routing (161 shorts), DRC (166 items)
  and LVS (38 shorts) checks fail; 73 nets are over an antenna ratio, and
  setup at ss misses by 0.185 ns on ``rst_n`` to the merge clock gate's
  enable (3 endpoints). The top's route left 295 markers in the
  traceback's tracers (103 shorts, 15 LVS shorts); 397 nets are over an
  antenna ratio and 28 antenna diode pins over the 1 ns slew limit at ss
  (worst 1.046 ns). Its setup and hold pass at every corner and mode. Each
  failing item is a row in the sign-off pending list.
- Flat timing across both levels misses setup by 0.140 ns at ss in
  ``func`` on the partition's own ``step_metric[3]`` to ``list_out[337]``
  path, in each of the four copies.
- The front end's fence is 441.6 x 136.0 um at the floorplan, since the
  symbol FIFO carries each beat's frame length and rate.
- The clock balance on the top's global routes left the partitions'
  registers 173 ps ahead of the top's registers on partition paths by the
  flow's own measure, against the 100 ps of the specification (Budgets,
  Clock tree); each delay cell tried overshot the 50 ps tolerance, and
  none was kept. Flat timing on the routed top reads the top's registers
  49 ps after the partitions' at ss and 45 ps after them at ff.
- Metal density was not checked. The top's DRC treats the SRAM as a black
  box; it reads the partition's GDS, and two of its items (``m2.1`` and
  ``m3.2``) lie inside the partition.
