Pontoon-LVD interface
=====================

This is what the decoder shows at its ports and registers. All that the
testbench checks is stated here or in the specification. A port named in a
table is sampled or driven on the rising edge of the clock given with it.

Top ports
---------

===================  ===  =====  =========  ======  ==============================================
port                 dir  width  clock      reset   meaning
===================  ===  =====  =========  ======  ==============================================
``clk``              in   1      .          .       core clock, 80 MHz
``rst_n``            in   1      async      .       core reset, low
``ring_clk``         in   1      .          .       ring clock, 20 MHz, asynchronous to ``clk``
``ring_rst_n``       in   1      async      .       ring node reset, low
``sym_valid``        in   1      clk        .       a beat is offered
``sym_ready``        out  1      clk        0       the decoder takes the beat
``sym_data``         in   8      clk        .       two soft symbols, the first in bits 3:0
``sym_first``        in   1      clk        .       the beat opens a frame
``m_axis_tvalid``    out  1      clk        0       a byte is offered
``m_axis_tready``    in   1      clk        .       the sink takes the byte
``m_axis_tdata``     out  8      clk        0       decoded bits, earliest in bit 7
``m_axis_tlast``     out  1      clk        0       last byte of the frame
``m_axis_tuser``     out  1      clk        0       1 when no candidate passed its CRC or the frame was cut short
``ring_in_valid``    in   1      ring_clk   .       a ring byte arrives
``ring_in_data``     in   8      ring_clk   .       ring byte
``ring_out_valid``   out  1      ring_clk   0       a ring byte leaves
``ring_out_data``    out  8      ring_clk   0       ring byte, free while ``ring_out_valid`` is low
``scan_en``          in   1      both       .       scan shift enable
``test_mode``        in   1      static     .       test mode, 0 in functional use
``scan_in``          in   12     both       .       chain inputs (bits 0 to 7 partitions, 8 to 10 core, 11 ring)
``scan_out``         out  12     both       .       chain outputs
===================  ===  =====  =========  ======  ==============================================

In functional use ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is
ignored. In test mode the resets pass their synchronizers, so the tester
changes ``rst_n`` and ``ring_rst_n`` only between shift bursts, at least one
shift cycle before the next clock edge.

Symbol input
~~~~~~~~~~~~

A beat transfers at a rising edge of ``clk`` where ``sym_valid`` and
``sym_ready`` are both high. ``sym_valid`` may rise and fall at any edge;
the decoder never requires a beat. ``sym_ready`` is low during a core reset,
and after release until the core holds a valid configuration. Beats that do
not belong to a frame are taken and dropped as the specification's framing
rules say. The symbols of a beat are ``sym_data[3:0]`` then ``sym_data[7:4]``,
each 4-bit offset binary.

Decoded output
~~~~~~~~~~~~~~

The output is an AXI4-Stream master with 8-bit ``tdata``. A byte transfers at
a rising edge where ``m_axis_tvalid`` and ``m_axis_tready`` are both high.
The decoder raises ``m_axis_tvalid`` as soon as a byte is ready, without
waiting for ``m_axis_tready``. Once ``m_axis_tvalid`` is high it stays high, with ``tdata``, ``tlast`` and
``tuser`` unchanged, until the transfer, except that a core reset drops it at
once. One frame is one packet of ceil((N-6)/8) bytes in frame order.
``m_axis_tuser`` has the same value on every byte of a packet. There is no
``tkeep``: the last byte is padded with zero bits.

Frames leave in the order in which they opened. Decode latency is counted from
the edge at which a frame's last beat transfers to the edge at which its first
byte transfers. While the sink is ready, and the previous frame's last byte
has transferred no later than that beat, it is at most N + 15 cycles plus 2
cycles for each earlier beat that is in the symbol FIFO after that edge. At
the punctured rates, where a beat can carry two steps, it is at most N + 19
cycles plus 4 cycles for each such beat. For example, a 256-step frame at rate
1/2 whose last beat finds the FIFO empty delivers its first byte within 271
cycles (3.4 us). The specification derives these figures (Throughput, Decode
latency).

Register ring
~~~~~~~~~~~~~

The ring is a daisy chain of nodes. A byte sampled from ``ring_in`` at
rising edge k of ``ring_clk`` is driven on ``ring_out``, with
``ring_out_valid`` set, from edge k + 5, so the next node samples it at edge
k + 6. This holds while the node is forwarding. There is no
back-pressure. A packet is a run of exactly four bytes with ``ring_in_valid``
high, with at least one idle cycle before and after it:

====  ============================================================
byte  contents
====  ============================================================
0     bits 7:6 operation (01 write, 10 read, 11 read response,
      00 none), bits 5:4 zero, bits 3:0 node address
1     register address
2     data bits 15:8
3     data bits 7:0
====  ============================================================

This node's address is 4'h1. A packet addressed to another node, a packet to
this node whose byte 0 bits 5:4 are not zero, a packet of another operation,
and a run of any other length are forwarded unchanged and not acted on. For a
write to this node the register is written when the idle cycle after byte 3 is
sampled, and the packet is forwarded unchanged. For a read the node forwards
byte 0 with operation 11 and bytes 2 and 3 replaced by the register's value at
that same moment.

Registers
~~~~~~~~~

=======  ==============  ======  ===========  ===============================================
address  name            access  reset        meaning
=======  ==============  ======  ===========  ===============================================
0x00     ``NODE_ID``     RO      0x4C56       fixed identification
0x01     ``FRAME_LEN``   RW      see below    frame length N in bits 8:0, 32 to 256
0x02     ``RATE``        RW      see below    bits 2:0: 0 = 1/2, 1 = 2/3, 2 = 3/4, 3 = 5/6, 4 = 7/8
0x03     ``PASS_COUNT``  RO      0            frames delivered with ``m_axis_tuser`` 0, modulo 65,536
0x04     ``FAIL_COUNT``  RO      0            frames delivered with ``m_axis_tuser`` 1, modulo 65,536
0x05     ``STATUS``      RO      0            bit 0: the core decodes with ``FRAME_LEN`` and ``RATE``
=======  ==============  ======  ===========  ===============================================

Other addresses read as 0 and ignore writes. Unused bits read as 0. A write
of a length outside 32 to 256, or of a rate code above 4, is ignored and the
register keeps its value. The check takes the whole 16-bit value, so a write
with any bit set above the field is ignored.

After a ring reset ``FRAME_LEN`` and ``RATE`` take the core's active
configuration when the core has one, and otherwise the defaults 256 and 0.
A counter counts a frame when the transfer of its last byte takes place.
``PASS_COUNT`` and ``FAIL_COUNT`` read a snapshot that the core sends
continuously, and both come from one snapshot. A frame is counted in a read
that starts 20 ``ring_clk`` cycles or more after its last byte transferred. A
read starts at the edge that samples its byte 0. ``STATUS`` bit 0 is set when
the latest snapshot shows a valid core configuration equal to ``FRAME_LEN``
and ``RATE``. While neither reset is asserted, it reads 1 in every read that
starts 40 ``ring_clk`` cycles or more after the last register write or release
of either reset.

A written configuration reaches the core within 20 ``ring_clk`` cycles
unless the core is in reset, and is used from the next frame that opens
after that. Software writes the configuration, waits for ``STATUS`` bit 0,
and then starts frames.

Resets
~~~~~~

===============  =============================  =======================================
reset            minimum low time               while low
===============  =============================  =======================================
``rst_n``        16 ``clk`` and 4 ``ring_clk``  ``sym_ready`` and ``m_axis_tvalid`` low
``ring_rst_n``   16 ``clk`` and 4 ``ring_clk``  ``ring_out_valid`` low, ring inputs ignored
===============  =============================  =======================================

The effect of each reset alone and of both is in the specification. After
``rst_n`` rises, the first beat is taken when the configuration fetch has
finished, within 20 ``ring_clk`` cycles if the ring node is not in reset; a
beat offered earlier waits. After ``ring_rst_n`` rises, the first byte is
forwarded when the reload has finished and ``ring_in_valid`` has been low for
one cycle, within 20 ``ring_clk`` cycles if the core is not in reset.

Partition ports
---------------

``lvd_acs`` holds 16 states. Copy p (``u_acs0`` to ``u_acs3``) holds global
states 16p to 16p + 15 and has ``part_index`` tied to p.

==================  ===  =====  ===================================================
port                dir  width  meaning
==================  ===  =====  ===================================================
``clk``             in   1      core clock
``rst_n``           in   1      synchronized core reset, low
``part_index``      in   2      strap: the copy's number
``bm_data``         in   16     metric of code pair p in bits 4p+3:4p
``step_start``      in   1      first cycle of a step
``step_last``       in   1      with ``step_start``: the step ends its frame
``list_lo``         in   432    predecessor lists of local states 0 to 7
``list_hi``         in   432    predecessor lists of local states 8 to 15
``list_out``        out  432    this copy's lists
``dec_data``        out  48     decision words
``dec_valid``       out  1      ``dec_data`` is new this cycle
``scan_en``         in   1      scan shift enable
``test_mode``       in   1      test mode
``scan_in``         in   2      chain inputs
``scan_out``        out  2      chain outputs
==================  ===  =====  ===================================================

The widths are those of list depth 3. At depth L, entry (i, r), rank r of
local state i, sits in bits 9(Li + r) + 8 to 9(Li + r) of a list bus, and bit
Li + r of ``dec_data`` is the decision bit of rank r of local state i.
Local state i takes its predecessors from entries 2i
and 2i + 1 of ``list_lo`` when i < 8, and from entries 2i - 16 and 2i - 15 of
``list_hi`` otherwise. At the top, P0 and P2 take ``list_lo`` from P0 and
``list_hi`` from P1, and P1 and P3 take ``list_lo`` from P2 and ``list_hi``
from P3.

Step timing
~~~~~~~~~~~

``step_start`` is high for one cycle t and never in two consecutive cycles.
``bm_data``, ``step_last`` and the list inputs are valid in cycle t. The
candidate register loads at the end of cycle t, and the metric and decision
registers at the end of cycle t + 1, so ``list_out`` and ``dec_data`` change
at the start of cycle t + 2, with ``dec_valid`` high for that one cycle. A
step with ``step_last`` loads the metric register with the start values and
still delivers its decisions. The metric register resets to the start values,
which depend on ``part_index``: entry (0, 0) of copy 0 is 0, every other entry
of every copy is 128. The strap is taken through a register, so ``list_out``
shows these values from the first rising edge of ``clk`` after ``rst_n``
falls. ``dec_valid`` is 0 while ``rst_n`` is low.

Conflicts
---------

==============================================  =============================================================
case                                            outcome
==============================================  =============================================================
a bank row written and read in one cycle        cannot happen: a frame's first read follows its last write
                                                by W + 1 cycles, and a half is rewritten only after its
                                                traceback has read its last row; an assertion in the RTL
                                                stops simulation if it does
the candidate buffer                            a traceback starts only after the previous frame's last byte
                                                has transferred, so the buffer is never written while read
a configuration write during a frame            the open frame keeps its descriptor; the change applies
                                                from the next frame that opens after it reaches the core
a ``sym_first`` beat taken at the pins from     a frame takes the configuration in force when its
the edge that samples a write's closing idle    ``sym_first`` beat is taken at the pins, so this frame takes
cycle to 20 ``ring_clk`` cycles later           either one, and ``STATUS`` tells software when the new one
                                                is in force
two writes to one register in quick succession  the later value wins and reaches the core last
a read of ``FRAME_LEN`` or ``RATE`` after a     returns the written value at once, before the core uses it
write
a counter read while it counts                  returns the latest snapshot, both counters from one snapshot
a counter at 65,535                             wraps to 0
a ring packet when ``ring_rst_n`` falls         the rest of the packet is neither parsed nor forwarded
a ring packet when ``ring_rst_n`` rises         its remaining bytes are neither parsed nor forwarded
a core reset while the ring sends the           the transfer is abandoned; the core fetches again after
configuration                                   its release
a ring reset while a snapshot is in flight      the snapshot is abandoned; the next one follows
a beat with ``sym_first`` before the open       the open frame is cut short, delivered with
frame is complete                               ``m_axis_tuser`` 1, and counted as failed
a core reset while a packet is sent             ``m_axis_tvalid`` falls without ``m_axis_tlast``; the frame
                                                processor discards the partial packet
==============================================  =============================================================
