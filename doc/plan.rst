Pontoon-LVD specification
=========================

Pontoon-LVD is a parallel list Viterbi decoder for the CCSDS rate-1/2,
constraint-length-7 convolutional code, plain or punctured to 2/3, 3/4, 5/6 or
7/8. It decodes terminated frames of 32 to 256 trellis steps at one step every
two cycles of an 80 MHz clock, keeps the three best paths into every state,
and returns the best of the three paths into state 0 whose 16-bit CRC passes.
The hardened top ``lvd`` is built in sky130hd around eight survivor SRAMs and four
copies of one hardened partition, ``lvd_acs``, which each hold 16 of the 64
trellis states.

This document is the specification. Ports, registers and the outcome of every
conflict are in the interface description. The reference model in ``model/``
implements everything below bit for bit, and the testbench checks the RTL
against it.

Code and symbols
----------------

Generators and trellis
~~~~~~~~~~~~~~~~~~~~~~

The encoder is the CCSDS K=7 code with G1 = 171 and G2 = 133 (octal), as
given in CCSDS TM Synchronization and Channel Coding, section 3. With input
``u`` and the six previous inputs ``u1`` (newest) to ``u6`` (oldest):

* c1 = u ^ u1 ^ u2 ^ u3 ^ u6
* c2 = u ^ u2 ^ u3 ^ u5 ^ u6

At rate 1/2 the transmitted second symbol is the inverse of c2, as the
standard's basic code does. The punctured codes transmit c2 without inversion.

A state is the last six inputs with the newest in bit 5, so ``s = {u1, u2, u3,
u4, u5, u6}``. State s' has the two predecessors 2(s' mod 32) + d for d = 0
and 1, and the input that entered s' is s'[5]. The code pair of the branch
from predecessor d into s' is

* c1 = s'[5] ^ s'[4] ^ s'[3] ^ s'[2] ^ d
* c2 = s'[5] ^ s'[3] ^ s'[2] ^ s'[0] ^ d

so the two branches into a state always carry complementary pairs.

Puncturing
~~~~~~~~~~

Each pattern is a sequence of steps, each of which keeps c1, c2 or both. A
frame's pattern starts afresh at its first step. Within a step c1 is sent
before c2.

=====  ======  =======================================
rate   period  symbols kept per step (1 = c1, 2 = c2)
=====  ======  =======================================
1/2    1       12
2/3    2       12, 2
3/4    3       12, 2, 1
5/6    5       12, 2, 1, 2, 1
7/8    7       12, 2, 2, 2, 1, 2, 1
=====  ======  =======================================

A frame of N steps at a rate with period P and K kept symbols per period sends
S = K * floor(N/P) plus the symbols of the first N mod P steps of the pattern.
For example, a 256-step frame at rate 7/8 sends 8 x 36 + 5 = 293 symbols in
147 beats, since the first four steps of the pattern keep 2 + 1 + 1 + 1.

Soft symbols and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A soft symbol y is 4-bit offset binary: 0 is the strongest 0 and 15 the
strongest 1. Its hard decision is y[3] and its confidence is
``|2y - 15| >> 1``, from 0 to 7. The metric of a hypothesis bit h is the
confidence when h differs from the hard decision and 0 otherwise. A punctured
position gives 0 to both hypotheses. A step's branch metric for the code pair
(c1, c2) is the sum of the two symbol metrics, 0 to 14, taken against c1 and
against the transmitted form of c2 (inverted at rate 1/2). Lower metrics are
better.

The front end sends the four step metrics to every partition as ``bm_data``,
metric of pair {c1, c2} = p in bits 4p+3 to 4p. The partitions use the
uninverted pair labels of the trellis, so the inversion at rate 1/2 is applied
once, in the front end.

Frames and CRC
~~~~~~~~~~~~~~

A frame of N steps carries N - 6 data bits b0 to b(N-7), then six zero tail
bits that return the encoder to state 0. The encoder starts in state 0. The
last 16 data bits are the CRC of the first N - 22: CRC-16 with the generator
x^16 + x^12 + x^5 + 1, preset to all ones, no final inversion, first bit and
register MSB first (the CRC of CCSDS TM Synchronization and Channel Coding,
section 9). The CRC is sent MSB first.

N runs from 32 to 256. The upper bound keeps a frame inside one bank half. The
lower bound leaves ten bits besides the CRC, gives the list its three distinct
paths into state 0 (26 free inputs), and keeps the traceback of a frame, its
selection and its output within the 2N cycles that the next frame's
recursion takes (see Throughput).

List ACS
--------

Metrics and list order
~~~~~~~~~~~~~~~~~~~~~~

Every state keeps a list of L = 3 path metrics, sorted best first (rank 0 to
2). The list depth follows from trial synthesis (see List depth). Metrics are 9-bit and modulo 512. Metric a is better than b when a - b,
taken modulo 512, has bit 8 set; equal metrics are a tie.

For state s' the two candidate lists are the lists of its predecessors, each
entry plus the branch metric of its branch. The merge keeps the best three of
these six in order. On a tie the entry from predecessor 0 goes first, and
within one predecessor the order is kept, so a merge never reorders entries
of one list. The result is the new list of s'.

Decision words
~~~~~~~~~~~~~~

Each step gives every state a 3-bit decision word. Bit r names the
predecessor d of rank r. Because the merge keeps the order within each
predecessor, the rank that rank r came from in predecessor d is the number of
lower ranks with the same bit. For example, word 0b010 means rank 0 from
predecessor 0 rank 0, rank 1 from predecessor 1 rank 0 and rank 2 from
predecessor 0 rank 1.

Start values and the modulo bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the start of a frame, rank 0 of state 0 holds 0 and every other entry holds
128. The metric register resets to these values, and the step that ends a
frame loads them in place of its merge result, so the next frame starts in the
next step.

Modulo comparison is exact while any two values compared differ by less than
256. A step adds at most 14. The best metrics of two states that share a
predecessor after six steps differ by at most 6 x 14 = 84, and rank 2 of a
state lies at most 8 x 14 = 112 above its rank 0, since eight steps give every
state more than three paths with real history. Two candidates in one merge
therefore differ by at most 84 + 112 + 14 = 210.

The start penalty must keep a path without real history below every real one
until real paths fill the list, which takes until step 8, and must keep the
bound. A real path's metric at step k is at most 14k and a penalised one at
least the penalty, so through step 8 (14 x 8 = 112) a penalty of 113 or more
keeps the penalised entries last. The widest merge between a penalised entry
and a real one also comes at step 8, at the penalty plus 112, which stays
below 256 for a penalty of 143 or less. We use 128, which is one bit. The
model checks the bound on random frames and on worst-case inputs (every
symbol at full confidence against the path) at every step.

Traceback and selection
-----------------------

Rows
~~~~

Decision words are stored one row per trellis step. Bank b holds the words of
states 8b to 8b+7, state 8b+j in bits 3j+2 to 3j, and bits 31 to 24 are
written as zero. A frame in bank half h
writes its step k to row 256h + k. Frames alternate halves, starting with half
0 after a core reset.

Tracers
~~~~~~~

After the frame's last row is written, three tracers start from state 0 at
ranks 0 to 2 and walk the rows from N-1 down to 0, one row a cycle. At row k a
tracer in state s with rank r reads the word w of s, takes d = w[r], sets its
new rank to the number of bits of w[r-1:0] equal to d, emits bit s[5] as the
frame's input of step k, and moves to state {s[4:0], d}. The first six bits
emitted are tail bits and are zero by construction.

CRC while tracing
~~~~~~~~~~~~~~~~~

The bits reach the CRC in reverse order, b(N-7) first. A frame passes when
C(x) + I(x) x^(N-22) is a multiple of g(x), where C is the N - 6 data bits
with b0 as the highest power and I the preset. Reversing the bit order turns g
into its reciprocal x^16 + x^11 + x^4 + 1, so each tracer runs a 16-bit
register, cleared at the start, with that polynomial, fed b(N-7) down to b0
with b0 to b15 inverted (the preset), MSB first. The candidate passes when the
register ends at zero. The model checks this against the forward CRC on
random data.

Selection
~~~~~~~~~

The output is the lowest-ranked candidate whose CRC passes. When none passes,
or the frame was cut short (see Framing), the output is candidate 0 and
``m_axis_tuser`` is 1 on every beat of the frame.

Output packing
~~~~~~~~~~~~~~

The output carries b0 to b(N-7) in ceil((N-6)/8) bytes, b(8j) in bit 7 of byte
j. The last byte is padded with zeros. For example, N = 256 gives 250 bits in
32 bytes, the last holding b248 and b249 in bits 7 and 6.

Front end
---------

Symbol input
~~~~~~~~~~~~

A beat carries two symbols, the first in ``sym_data[3:0]``. The input register
at the pins takes a beat when ``sym_valid`` and ``sym_ready`` are both high at
a rising edge of ``clk``. Beats go into a 16-beat FIFO of flip-flops.
``sym_ready`` is registered and high while the FIFO can take two more beats,
so a beat in the input register always has room.

Framing
~~~~~~~

A beat with ``sym_first`` set opens a frame. The frame takes the frame length
and rate in force when that beat is taken at the pins, and the front end keeps
them in the frame's descriptor, which travels with the frame to the sequencer,
its bank half, the traceback, the CRC and the output. Nothing downstream reads
the live configuration, so a configuration change takes effect at the next
``sym_first``. A ``sym_first`` beat taken from the edge that samples a write's
closing idle cycle to 20 ``ring_clk`` cycles later may take either
configuration.

A frame takes ceil(S/2) beats. When S is odd the second symbol of the last
beat is ignored. The next beat must carry ``sym_first``:

* A beat without ``sym_first`` that arrives when no frame is open is dropped,
  and so is every following beat until one carries ``sym_first``. After a core
  reset the front end starts in this state.
* A beat with ``sym_first`` that arrives before the open frame has all its
  beats cuts that frame short. The frame's missing symbols are taken as
  punctured (metric 0), the frame is delivered at its full length
  with ``m_axis_tuser`` set and counted as failed, and the new beat then opens
  the next frame.

Step sequencer
~~~~~~~~~~~~~~

The sequencer issues a trellis step (``step_start`` with the step's
``bm_data``) every second cycle while the depuncturer holds the step's symbols
and the frame's bank half is free. The step that ends a frame also carries
``step_last``. Steps of consecutive frames of one length follow with no gap.
A frame's first step waits until the traceback of the frame two before it,
which used the same bank half, has read its last row, so shorter frames after
a long one leave a gap.

Survivor memory and read pipeline
---------------------------------

Each bank is a ``sky130_sram_2kbyte_1rw1r_32x512_8``. Port 0 only writes and
port 1 only reads. Decision words reach every bank through a write register
beside port 0, at the same latency W = 2 cycles from the partition's decision
register to the SRAM's capture edge.

The traceback read takes exactly four cycles from the row address register to
the tracer registers, at every bank:

====  ===================================================================
edge  register that loads
====  ===================================================================
1     row address register, in the crossbar core
2     the SRAM's address capture (address flight takes this cycle)
3     bank read register beside port 1, after the SRAM's data appears
      following the falling edge; it loads only in the cycle after a read
4     crossbar register, all 192 decision bits at the crossbar core
5     tracer registers and the candidate buffer bit (select and tracer)
====  ===================================================================

A frame's first read comes at least W + 1 cycles after its last decision
load, so its last row is in the bank, and no row is read in the cycle in which
it is written. A bank half is free once the traceback of the frame that used
it has read its last row.

Throughput
----------

The recursion takes two cycles a step, so a frame of N steps takes 2N cycles
of the ACS and frames of one length follow with no gap. Traceback takes N
cycles plus about ten of pipeline, and selection and output ceil((N-6)/8)
cycles more while the sink is ready, together about 1.2N + 20 cycles, which is
below 2N for every legal N. The decoder therefore sustains 40 decoded bits per
microsecond at 80 MHz for back-to-back frames of one length, counted as N per
frame with tail and CRC included, and measured from one ``m_axis_tlast``
transfer to the next over whole frames in steady state. Shorter frames after a
long one leave a gap in the recursion (see Step sequencer).

A stalled sink stalls the next traceback, then the recursion once both bank
halves hold decoded frames, and then ``sym_ready`` once the FIFO fills. No
frame is lost.

Decode latency
~~~~~~~~~~~~~~

The bound on decode latency in the interface description (Decoded output)
follows from the pipeline. A last beat that carries only the frame's last step
and finds the FIFO and the depuncturer empty passes these stages, from the
edge at which it transfers to the edge at which the first byte transfers:

==============================================================  ======
stage                                                           cycles
==============================================================  ======
input register to the head of the FIFO                          1
head of the FIFO to the depuncturer's symbol buffer             1
step issue (``step_start``)                                     1
partition, to its decision register                             2
last row into the bank (W = 2), trace request, row address      4
rows N-1 down to 0, one a cycle                                 N - 1
read pipeline, row address register to tracer registers         4
selection                                                       1
output register (``m_axis_tvalid`` rises)                       1
transfer of the first byte                                      1
==============================================================  ======

The traceback takes the frame at once because the previous frame's last byte
has left. Steps issue at most every second cycle, so each step still waiting
when the last beat transfers adds 2 cycles, except one step held in the
depuncturer, which issues while the last beat passes the input register and
the FIFO. A beat carries one step at rate 1/2. At the punctured rates a step
can keep a single symbol, so a beat can carry two steps. The last beat can
then bring a second step and the depuncturer can hold a second one, which adds
4 cycles to the fixed figure.

Configuration, counters and the ring
------------------------------------

The register ring node holds the frame length and rate, and snapshots of two
frame counters, in the ``ring_clk`` domain. Its packet format and registers
are in the interface description.

Crossings
~~~~~~~~~

Configuration passes to the core, and counter snapshots and the core's active
configuration pass back, through four-phase request and acknowledge
handshakes on two-flop synchronizers. The sender holds its data register
stable while its request is high, and the receiver captures it under the
synchronized request. Held data registers have no reset. The core range-checks
what it takes and ignores an illegal value. A handshake returns to idle when
either side is reset. One more two-flop synchronizer carries the core's
``ready`` level (out of reset) to the ring node.

The receiver's synchronized request can stay high for up to three of its
clock edges after the request falls, and a reset drops the request at once.
Each sender therefore loads its data register only in the cycle in which it
raises the request, and never while its own reset is asserted or in the two
cycles after the release, while its synchronizers still show their reset
values. The core's snapshot register thus keeps its value through a core
reset, whose minimum length covers the node's three ``ring_clk`` edges. While
the core is in reset the node drops a configuration request in flight and
sends its registers again once it sees the core's ``ready`` level. A request
that the core finds already high when its synchronizer first shows the ring
was raised before the core's release, so the core acknowledges it without
taking it and waits for the next one.

Configuration validity
~~~~~~~~~~~~~~~~~~~~~~

Each side has a configuration-valid flag, cleared by its own reset.

* The core sets its flag when it captures a configuration from the ring. It
  sends its active configuration and its flag with every counter snapshot,
  which it repeats continuously.
* The ring node, after its reset, loads its registers from the first snapshot
  that the core starts after the node's reset if that snapshot's flag is set
  and its length and rate are in range, and otherwise from the
  defaults (length 256, rate 1/2). A snapshot already in flight when the node
  was reset can predate the core's configuration, so it is not used. If the
  core is not out of reset the node loads the defaults at once. It then sets
  its flag.
* The ring node sends its configuration to the core after each register
  write, after each core reset, and whenever a snapshot shows the core without
  a valid configuration or the node has refused a snapshot's values, but only
  while its own flag is set.

So at power-up, with both resets released, the ring loads the defaults, the
core fetches them, and ``sym_ready`` rises. Neither side ever takes the other's
unreset registers.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are asserted
low asynchronously and released through a two-flop synchronizer in their own
domain. Each must stay low for at least 16 ``clk`` cycles and 4 ``ring_clk``
cycles (200 ns at the nominal clocks), so that every synchronizer and
handshake on both sides sees it.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the FIFO, the ACS (metric registers to the start values),
the traceback, the candidate buffer and the counters, and drops every frame
in flight. While it is asserted ``sym_ready`` and ``m_axis_tvalid`` are low. A
packet being sent is cut without ``m_axis_tlast``. After release the core
fetches the ring's configuration and holds ``sym_ready`` low until it has it,
then drops beats until one carries ``sym_first``. The ring node keeps its
registers and keeps forwarding. While ``rst_n`` is low, reads of
``PASS_COUNT``, ``FAIL_COUNT`` and ``STATUS`` are free, and a counter read that
starts 20 ``ring_clk`` cycles or more after ``rst_n`` rises counts only the
frames delivered since then.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset holds ``ring_out_valid`` low and leaves the core decoding with
its active configuration. After release the node reloads its registers from
the core as above. It neither parses nor forwards until the reload has
finished and ``ring_in_valid`` has then been low for a cycle, so a packet cut
by the reset is never passed on and a write cannot be overwritten by the
reload.

Both resets
~~~~~~~~~~~

Each side behaves as above. The ring node loads the defaults if the core is
still in reset or has no valid configuration, so after any order of release
both sides hold the same configuration.

Scan and test mode
------------------

Every flip-flop is a mux-D scan flip-flop. In ``test_mode`` the reset
synchronizers pass their reset input straight through, the clock gates are
held open by their test enable while ``scan_en`` is high, and the banks' chip
selects are held inactive. Each partition has two chains. The top brings them
out as ``scan_in[7:0]`` and ``scan_out[7:0]`` (chain c of partition p on bit
2p + c), beside its own core chains on bits 8 to 10 and its ring chain on bit
11. No chain mixes clock domains or ends on a synchronizer's first stage, and
no chain is longer than 1,100 flip-flops. The scan mode ``shift`` runs both
clocks at 20 MHz.

Clocking
--------

``clk`` (80 MHz) feeds the partitions, both ports of every bank and the top's
core logic. ``ring_clk`` (20 MHz, asynchronous to ``clk``) feeds only the
ring node. In each partition the candidate register and the metric and
decision registers have their own clock gates, enabled on alternate cycles,
so both recursion stages are single-cycle paths with no exception.

Timing is signed off at ss, 1.60 V, 100 C with 5% OCV and 0.4 ns setup
uncertainty, and hold also at ff with 50 ps uncertainty.

Floorplan
---------

Die
~~~

The outline is an L, with a notch in the north-east where the demodulator
sits. The south arm holds the survivor memory and the top's own logic, and
the west arm rises above it with the four partitions around the spine. Each
size follows from the area of what an arm holds and from the routing tracks
that the wires across it need, as the runs measured them.

The two bank rows set the width. Four banks of 683.1 um, three gaps of 68 um
and about 51 um beside each outer bank, inside core margins of 5.5 um, give
3,049.8 um. From south to north the south arm holds the south strip, a bank
row 416.5 um high, the crossbar channel, the second bank row and the north
strip. The west arm is the partition cluster, whose 473.8 x 473.3 um
partitions sit flush with the die's west and north edges and with the notch
wall, at the core margins.

The top's logic is placed in fences at its starting utilization (see
Utilization), so a fence's area is its cells' area over 0.46, with flip-flops
counted at the size of their scan twins:

=================  ======  ========  =========  =============
fence              cells   cell um2  fence um2  size (um)
=================  ======  ========  =========  =============
``crossbar_core``  6,620   58,385    126,972    542.8 x 233.9
``front_end``      2,932   27,606    60,058     441.6 x 136.0
``output_ring``    1,119   12,269    26,746     307.3 x 87.0
``bankN_write``    39      1,082     2,357      288.9 x 8.2
``bankN_read``     104     1,160     2,526      309.6 x 8.2
=================  ======  ========  =========  =============

By area alone the strips and the channel could be much lower. Their heights
come from the wires that cross them, as do the spine's arms (see Cluster and
spine). The south strip overflowed in global routing at 62 um (about 360,
run 09) and at 96 um (about 120, run 12), and left 6 at 103 um from the core
edge (run 13). The north strip overflowed by about 90 at 142 um, where
the front end meets the wires that fan out from the foot of the spine's
vertical arm (run 12).

The outline at list depth 3 is:

=================================================  =======
dimension                                          um
=================================================  =======
bounding box, width                                3,049.8
bounding box, height                               2,842.4
south arm, height (die edge to the notch)          1,368.2
notch, width                                       1,570.4
notch, height                                      1,474.2
spine, width of the vertical arm                   520.7
spine, height of the horizontal arm                522.2
south strip (die edge to the southern bank row)    108.7
crossbar channel (between the bank rows)           266.6
north strip (northern bank row to the notch)       159.9
gap between neighbouring banks                     68.0
=================================================  =======

The south arm is 108.7 + 2 x 416.5 + 266.6 + 159.9 = 1,368.2 um high. The
cluster measures 2 x 473.8 + 520.7 = 1,468.3 um across and 2 x 473.3 + 522.2
= 1,468.8 um up, so with the margins the west arm is 1,479.4 um wide, the
notch 3,049.8 - 1,479.4 = 1,570.4 um wide and 1,474.2 um high. The bounding
box of 3,049.8 x 2,842.4 um (8.67 mm2) is the locked die area goal, at most
8.67e6 um2. The L holds 6.35 mm2, of which the partitions take 0.90 mm2, the
banks 2.28 mm2 and the logic fences 0.25 mm2. The remaining 2.92 mm2 is
routing space, 1.26 mm2 of it in the spine.

The floorplan check measures every figure of the table on the database that
placement starts from. Each must lie within 1% of the table, which covers the
snapping to rows, tracks and the SRAM's edge pitch. The bounding box may be
up to 1% smaller but never larger, because its area is the die area goal.
The spine's figures hold for list depth 3 only, and the check fails at any
other depth. The plain channels between the cluster and the die's west and
north edges and the notch wall stay under 40 um.

Partition
~~~~~~~~~

At list depth 3 the partition synthesizes to about 15,000 cells and 97,000
um2, and scan flip-flops add about 8,000 um2. At 50% utilization that gives a
core of about 210,000 um2, a square of about 460 um. Its list buses take
3 x 432 = 1,296 pins and the rest 77. Every pin sits on the partition's own
east and south edges, because the die edge or the notch lies beyond the other
two in some placement. At 460 um the east edge offers 460 / 0.68 = 676 met3
tracks and the south edge 460 / 0.46 + 460 / 0.92 = 1,500 met2 and met4
tracks. About a third of the list entries go east and the rest south, which
uses near 63% of each edge. The one pin order serves all four orientations.

Cluster and spine
~~~~~~~~~~~~~~~~~

The partitions sit as a 2 x 2 cluster: P0 north-west (R0), P1 north-east
(MY), P2 south-west (MX) and P3 south-east (R180), so each copy's own east and
south edges face a cross-shaped spine. P0 and P3 exchange nothing, and P1 and
P2 exchange both ways through the spine centre, the longest crossings at
about 1.5 mm. Counted at the partitions' pin plan, about 960 wires cross the
horizontal arm beside the centre and about 1,000 the vertical arm's south
cut, because list 0 also turns from P0's south edge to its own and P2's east
edges.

The arms and the crossbar channel are sized so that the wires across them
take about two thirds of the tracks of the layers that run along them. Only
three quarters of the met1 tracks lie between the rails. Met5 carries almost
nothing there, since a wire would need a via stack from the partition pins on
met2 to met4. Run 18's routed layout, counted at a cut across the horizontal
arm's east end (x = 470 um) and one across the channel at the crossbar
fence's west end (x = 1,400 um), gives the demand. Both cuts held most of
that route's markers:

============================  =========  ============================  ========
cut                           size (um)  wires of tracks               use
============================  =========  ============================  ========
horizontal arm, run 18        421.6      752 of 930 on met1,           81%, 80%
                                         498 of 620 on met3
horizontal arm, now           522.2      752 of 1,152 on met1,         65%, 65%
                                         498 of 768 on met3
crossbar channel, run 18      211.4      281 of 466 on met1,           60%, 84%
                                         261 of 311 on met3
crossbar channel, now         266.6      281 of 588 on met1,           48%, 67%
                                         261 of 392 on met3
vertical arm, south cut, now  520.7      about 1,000 of 1,698 on       59%
                                         met2 (1,132) and met4 (566)
============================  =========  ============================  ========

The channel's met1 is held lower because the crossbar fence's own cells wire
on it. The runs grew the arms (the vertical arm's width by the horizontal
arm's height) and the channel step by step, each time where the route
overflowed:

===  ==========  =======  ===================================================
run  arms (um)   channel  result
===  ==========  =======  ===================================================
10   430 x 340   177      global route overflow 2,967, about 1,500 of it
                          along the spine
12   500 x 400   177      overflow 1,638, about 200 at the spine and 300 at
                          the crossbar fence's west edge
13   520 x 420   211      overflow 1,129
18   520 x 420   211      detailed route stopped at 6,063 markers, 2,969 at
                          the horizontal arm's east end and 2,018 at the
                          crossbar fence's west end
19   520 x 520   266.6    overflow 843, then 490 after repair, and routed
                          without a marker in runs 33, 39c, 40 and 42
===  ==========  =======  ===================================================

Survivor memory
~~~~~~~~~~~~~~~

The south arm holds, from south to north, a strip with the southern banks'
write registers and the output and ring logic, the southern row of four banks
with read data up, the crossbar channel, the northern row of four banks
mirrored with read data down, and a north strip with the northern banks'
write registers. The channel holds the bank read registers and, at its
centre, the crossbar core with the crossbar register, tracers, CRC, candidate
buffer and output selection. The gaps between the banks carry the read
addresses to each bank's side and far edge and the 363 nets that cross the
southern row, which overflowed them at 60 um (run 09). Each partition's two
banks are the ones nearest its decision pins. The front end sits at the inner
corner of the L, under the symbol pins on the notch's south edge. Decoded
data and the ring leave on the die's south edge below the crossbar core.

Routing and supply
~~~~~~~~~~~~~~~~~~

Partitions route on met1 to met4 with supply straps on met4. The top routes on
met1 to met5 with vertical met4 and horizontal met5 straps that join the
partitions' and banks' met4 supply pins where they cross. The top is fed at
its outer edges.

Banks and partitions block met1 to met4 over their whole area, so a wire that
crosses one runs on met5, and nothing crosses one vertically. The met5 straps
keep their full density over the logic, but over a bank or a partition only
one pair in four remains, which still meets every met4 supply pin and leaves
most of met5 free for crossings there. The partitions' pins sit about two to
the micron along their spine edges, so the top places no cells in the first
eight rows beside those edges, where the pins' wires turn and fan out. These
bands run on across the other arm of the spine, so that no repeater sits
level with the pins and the wires along an edge can spread over the rows
below it.

Budgets
-------

Recursion crossing
~~~~~~~~~~~~~~~~~~

The path from a partition's metric register through the top and into another
partition's candidate register is one cycle of 12.5 ns:

===========================================  =======
share                                        ns
===========================================  =======
sender: metric register to ``list_out``      2.0
top crossing with repeaters                  4.0
receiver: list input to candidate register   6.1
setup uncertainty                            0.4
===========================================  =======

So every partition input carries 6.0 ns of input delay after the mean clock
arrival (2.0 + 4.0), and every output 10.1 ns of output delay (12.5 - 2.0 -
0.4), the same for every port and in all four placements. Hold at the ports is
judged with 0 ns minimum delays. In ``shift`` the period is 50 ns and the same
delays apply.

Budgets in every placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

Since one set of delays serves all four copies, the top's part of every
crossing must fit it wherever the copy sits. ``make check-budgets`` measures
that part, the share, in flat timing across both levels on both levels' final
netlists and extracted parasitics, at ss for setup and at ff for hold, in
``func`` and ``shift``. It fails when a share is over its budget or when a pin
cannot be measured.

A share is counted the way the partition's own constraints count their delays.
At each corner the partition alone takes the register nearest its mean clock
arrival as its reference, and its port delays start at that register's clock
arrival, the late one for setup and the early one for hold. We read the same
register's arrival in each copy. An input's share is its arrival at the copy's
first cell behind the pin less that clock arrival, so the launching register's
clock, at the top or in another copy, is part of it. An output's share is the
output delay that would give the partition alone the flat required time at its
driving cell. That required time comes from the loads outside the copy only,
so the capturing register's clock and its setup or hold time are part of the
share. A setup share must not exceed its budget and a hold share must not fall
below 0 ns. Both are read at the cells beside the pin, so the short wire
between pin and cell is counted on both sides, which errs on the safe side.
For example, the latest ``list_hi`` bit of P2 arrives 4.212 ns after the
reference register's clock at ss, which leaves 1.788 ns of its 6.0 ns.

``scan_en`` and ``test_mode`` are held by case analysis in both modes and
``part_index`` is tied at the top, so they carry no timing. In ``shift`` the
top gives ``rst_n`` no hold relation, because the tester moves it only between
shift bursts. For that measurement the check lifts the exception and says so
in its report.

The worst shares of run 42 in ``func``, in ns, are below (setup at ss / hold
at ff).

=======================  ===============  ===============  ===============  ===============
port group               P0 (``u_acs0``)  P1 (``u_acs1``)  P2 (``u_acs2``)  P3 (``u_acs3``)
=======================  ===============  ===============  ===============  ===============
list_out                 4.378 / 0.318    5.407 / 0.454    5.012 / 0.323    4.118 / 0.302
list_lo                  2.222 / 0.408    3.875 / 0.657    3.506 / 0.606    3.062 / 0.450
list_hi                  3.517 / 0.623    3.393 / 0.438    4.212 / 0.739    2.579 / 0.411
bm_data                  3.847 / 0.719    3.003 / 0.549    3.088 / 0.548    2.264 / 0.373
step_start, step_last    3.434 / 0.846    2.233 / 0.569    2.630 / 0.650    2.153 / 0.556
dec_data, dec_valid      3.810 / 0.537    4.951 / 0.623    3.619 / 0.352    4.509 / 0.592
rst_n                    3.010 / 0.814    3.056 / 0.820    2.995 / 0.809    2.989 / 0.795
scan_in                  2.855 / 0.230    3.750 / 0.438    2.740 / 0.220    3.507 / 0.397
scan_out                 2.639 / 0.161    4.191 / 0.569    2.616 / 0.158    4.074 / 0.549
least slack              2.153 / 0.161    2.125 / 0.438    1.788 / 0.158    2.493 / 0.302
=======================  ===============  ===============  ===============  ===============

In ``shift`` every share is the same except ``rst_n``, at 2.687 to 2.753 ns
for setup and 0.680 to 0.704 ns for hold. Every share is within its budget.
P2 is the worst placement, with the least setup slack (1.788 ns, ``list_hi``)
and the least hold slack (0.158 ns, ``scan_out``).

The split between sender and top was decided again from these figures. The
top's output shares leave it at least 4.693 ns (``list_out`` of P1), so up
to about 4 ns of the crossing could move to the sender in every placement.
The split is kept at 2.0 ns for the sender. The partition's worst sender
path (``step_metric[14]`` to ``list_out[295]``) met it by 0.103 ns in run
35c, and run 45's met it on its global routes (+0.044 ns, ``dec_data[30]``),
while a new split would need the partition built again. If a partition
build misses its sender share, 1.0 ns moves to the sender (output delay
9.1 ns), which still leaves the top at least 3.693 ns in every placement.

Top ports
~~~~~~~~~

``sym_valid``, ``sym_data`` and ``sym_first`` arrive 5.0 ns after the clock,
and ``m_axis_tready`` does as well. The ``m_axis_`` outputs and ``sym_ready``
carry 6.2 ns of output delay. Ring ports carry 50% of the 50 ns ``ring_clk``
period. Minimum delays are 0 ns.

Clock tree
~~~~~~~~~~

The partitions' clock pins lie within 100 ps of each other. Port registers lie
within 300 ps of their mean arrival in a partition and 500 ps at the top. The
top's registers on partition paths are balanced to the partitions' own
insertion delay: in flat timing across both levels, with the partition's
clock pin driven by the top's own tree, their mean arrival lies within 100 ps
of the mean arrival at the partitions' registers, at ss and at ff.

Traceback read
~~~~~~~~~~~~~~

Address flight takes one cycle to the farthest bank, about 1.4 mm from the
crossbar core. The SRAM's data, timed by its scaled views below, reaches the
bank read register after the falling edge. The bank-to-crossbar flight takes
one cycle, and select and tracer one more.

SRAM timing views
~~~~~~~~~~~~~~~~~

The kit ships the survivor SRAM with a typical Liberty view only (tt, 1.8 V,
25 C). Its slow and fast views are that view scaled by how far the kit's own
cells move between tt and the sign-off corners. For each table below we take
the middle entry of the tt table and read the ss and ff tables at the same
indices, because the kit indexes each corner's tables differently.

==============================  ============  ============
kit cell and table              ss/tt         ff/tt
                                rise, fall    rise, fall
==============================  ============  ============
dfxtp_1 clock to Q delay        1.935, 1.863  0.647, 0.655
dfxtp_1 Q transition            1.621, 1.863  0.746, 0.703
dfxtp_1 setup of D              1.974, 1.655  0.592, 0.945
dfxtp_1 hold of D               1.708, 1.170  0.615, 1.078
buf_4 delay                     1.647, 1.598  0.679, 0.741
buf_4 transition                1.655, 1.715  0.756, 0.740
==============================  ============  ============

The late derate at ss is the largest ratio, rounded up to 1.975, and the
early derate at ff the smallest, rounded down to 0.592. Every delay and
output transition of the SRAM is multiplied by the corner's derate. A setup,
hold, pulse width or period check takes the harder of its typical and its
scaled value, so no corner eases a check. At ss the clock-to-data delay at
the middle load grows from 0.412 to 0.814 ns and the setup time from 0.103 to
0.203 ns. At ff the delay falls to 0.244 ns and the hold time rises from
-0.056 to -0.033 ns. The 5% OCV derates then apply to the SRAM as to every
other cell, and it takes no derate of its own in the constraints.

The flow writes both views at run time from the derates that
``scripts/sram_derate.py`` derives from the kit. Every SRAM timing figure is
an estimate, since it rests on a typical-only view scaled by standard cells
rather than on a characterization of the macro.

Supply
~~~~~~

Static IR drop is held to 3% per rail in all: 1.0% inside a partition and
2.0% at the top, with each SRAM taken at 5 mW.

Utilization
~~~~~~~~~~~

Partitions start at 50% and the top's logic regions at 46%.

List depth
~~~~~~~~~~

The list depth is a parameter from 2 to 4, and the depth that comes nearest
16,000 cells per partition is kept. The first synthesis through the flow gave
23,034 cells (144,076 um2) at depth 4 and 14,986 cells (97,160 um2) at depth
3, so the decoder keeps three paths into each state. The runs record both
syntheses.

RTL freeze
~~~~~~~~~~

The RTL in ``rtl/`` is frozen. The bench reaches 100% of the top's lines and
99.6% of its branches (the one branch left is the test-mode arm of the reset
synchronizer) and every line and branch of the partition, and the routed
partition and the placed top called for no RTL change. From here on an RTL
change needs a reason from a report, a review or a failing test.
