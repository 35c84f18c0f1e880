Design review
=============

The plan was reviewed against the customer's requirements before design work
started, by working concrete cases through it. A second reading added the two
reset cases at the end (S1 and S2). Each row gives the failing case, the fix
that the specification now carries, and the test or run that covers it. Bench
runs are named by their ``+test`` argument, and model checks are in
``model/check_model.py``.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - case
     - failing case
     - fix
     - covered by
   * - R1
     - G2 inverted at every rate: a noiseless rate-3/4 frame decodes with 25
       to 36 bit errors in 60 on all four candidates, so every punctured
       frame fails its CRC.
     - G2 inverted at rate 1/2 only (Code and symbols).
     - bench ``rates`` (noiseless and noisy frames at every rate); model
       check of noiseless frames at every rate
   * - R2
     - A 1-bit forward CRC after traceback holds the candidate buffer 548
       cycles of a 512-cycle frame and sustains 37.4 Mb/s.
     - CRC computed while tracing, in reverse order with the reciprocal
       polynomial, and one byte a cycle out.
     - bench ``workload`` (``decoded_mbps`` at least 40); model check of the
       reverse CRC against the forward one
   * - R3
     - Frames found only by counting steps: a ring reset pushes the default
       length into a core decoding 120-step frames, and a late length change
       puts every later frame out of step.
     - ``sym_first`` marks a frame's first beat, the descriptor is latched
       when it opens, and a ring reset does not touch the core.
     - bench ``ring_reset`` and ``ring`` (configuration change during a
       frame), each followed by correct frames
   * - R4
     - A core reset in mid-frame resumes counting at the next beat, and a beat
       in the first cycle after release is decoded with reset defaults.
     - Beats are dropped until ``sym_first``. The core fetches the ring's
       configuration after release and holds ``sym_ready`` low until it has
       it.
     - bench ``core_reset`` (reset in mid-traffic, beat offered in the first
       cycle after release)
   * - R5
     - One live configuration serves units working on different frames: a
       length change makes the older frame's traceback start at the wrong
       row.
     - A frame descriptor travels with the frame to every unit.
     - bench ``short`` (alternating lengths and rates back to back)
   * - R6
     - Near and far banks written at different latencies, so the far bank is
       read before its last row arrives or read and written on one row in
       one cycle.
     - Equal write latency W = 2 to every bank, first read at least W + 1
       cycles after the last decision load, half freed only after its last
       row is read.
     - bench ``short`` (shortest frames back to back, 256 then 128 steps);
       assertion in ``lvd_bank`` that no row is read and written in one
       cycle
   * - R7
     - A ring reset released inside a packet passes its remaining bytes on,
       and the next node reads one of them as a header.
     - After release the node neither parses nor forwards until
       ``ring_in_valid`` has been low for a cycle, and only four-byte runs
       are packets.
     - bench ``ring_reset`` (release in each byte of a passing packet)
   * - R8
     - 1,821 pins against 1,680 slots on two inner edges, and one pin map
       cannot serve all four copies.
     - Every pin on the own east and south edges, about a third of the list
       entries east, near 70% of each edge.
     - routed partition with 40% of the list pins east and no global-route
       overflow (run 06); top global route with the four copies (runs 09,
       10, 12, 13 and 18: 2,286, 2,967, 1,638, 1,129 and 1,186 over; run
       18's report holds 21 congested cells in the spine's west arm, and
       its detailed route left 2,969 of its 6,063 markers there; run 19,
       with arms of 520 um: 490 over in cells of one or two tracks, about
       150 at the corner pins around the spine's centre; run 22, its route
       carried to the router's twelfth iteration: 1,460 markers, 544 of them
       at the west arm's edges beside P0's and P2's pins; run 24, with the
       cells outside the fences placed by their nets: no overflow, but its
       route left 1,554 markers on a pile of repeaters in the west arm;
       run 25, with those repeaters left to the placer: 218 over at the
       partitions' corner pins; run 27, with them spread to 25% of each
       20 um bin: no overflow, and 165 markers after the route's twelfth
       iteration; run 31, with the late repair's cells spread as well: no
       overflow and 131 markers, 20 of them in the west arm; run 33, the
       same global route carried to the router's 22nd iteration: no
       marker, and the sign-off routing, DRC and LVS checks pass; run 40,
       with a buffer at each partition output: no overflow, no marker after
       the router's 14th iteration, and routing, DRC and LVS passing at
       sign-off, its congestion map in its record; run 42, with a second
       slew pass at the global route: the same, its map in its record;
       closed)
   * - R9
     - Spine arms of 310 and 280 um carry about 820 and 740 crossing wires.
     - Arms sized from the cut counts, about 510 and 400 um, cluster about
       1,630 x 1,520 um.
     - top global route and its congestion map (runs 09, 10, 12, 13 and
       18): arms of 430 x 340 um overflowed by 2,967, of 500 x 400 um by
       1,638, and of 520 x 420 um by 1,129 and 1,186; run 18's detailed
       route left 2,969 markers in the west arm beside P0's and P2's corner
       pins, where 1,175 nets crossed on 81% of the met1 and met3 tracks;
       arms of 520 x 520 um (run 19) overflowed by 490, and their route
       (run 22) left 1,460 markers after twelve iterations; on the same
       arms, with the cells outside the fences placed by their nets, the
       global route has no overflow (run 24) and overflows by 218 at the
       partitions' corner pins once the repeaters between partitions keep
       the placer's places (run 25); spread from their nets' mean to 25%
       of each 20 um bin, no overflow and 165 markers after twelve
       iterations (run 27), and 131 with the late repair's cells spread
       too (run 31, 111 of them among the traceback's cells in the south
       arm); carried on to the router's 22nd iteration, no marker (run 33),
       with routing, DRC and LVS passing at sign-off; repeaters every 300 um
       (run 39a) overflowed the west arm by 4,745 tracks, and a buffer at
       each of 1,912 partition outputs in their place routed without a
       marker in 14 iterations, passing routing, DRC and LVS (run 40, and
       run 42 with a second slew pass at the global route); closed
   * - S1
     - After both resets each side waits for the other's configuration, or
       the two exchange unreset registers (a legal random value such as 137
       steps at rate 5/6 passes the range check).
     - A configuration-valid flag on each side, cleared by its own reset.
       The ring loads defaults when the core is in reset or has none, and
       answers the core only while its own flag is set.
     - bench ``both_resets`` (both at minimum length, each release order)
   * - S2
     - The reload after a ring reset returns the old length after a new
       write has been accepted, so the ring reads 256 while the core decodes
       with 128, and the next core reset fetches 256.
     - The node parses and forwards only after the reload has finished and
       ``ring_in_valid`` has then been low for a cycle.
     - bench ``ring_reset`` (packet in the first cycles after release) and
       ``both_resets`` (reset at every offset across a transfer)

Lesser
------

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - case
     - failing case
     - fix
     - covered by
   * - L1
     - The 9-bit bound was not worked for the first eight steps of a frame.
     - Start penalty 128 (113 to 143 works), metric register resets to the
       start values.
     - model check of the bound on random and worst-case inputs
   * - L2
     - 250 bits do not fill whole bytes and there is no ``tkeep``.
     - N - 6 bits out, first bit in the MSB, last byte zero-padded.
     - bench ``short`` (lengths 33 to 40)
   * - L3
     - Lengths above 256 carry into the bank-half bit, and short ones leave
       no room for the CRC and tail.
     - Legal lengths 32 to 256; the register ignores others.
     - bench ``ring`` (lengths 31, 257, 0 and 511 written)
   * - L4
     - A punctured frame can end in mid-beat.
     - A frame starts on a new beat, its pattern starts afresh, an unused
       second symbol is ignored.
     - bench ``rates`` (odd symbol counts at the punctured rates)
   * - L5
     - Throughput measured from the first symbol reads 39.8 Mb/s for a
       design that holds 40.
     - Measured from ``m_axis_tlast`` to ``m_axis_tlast`` in steady state.
     - bench ``workload``
   * - L6
     - A 3-cycle core reset falls between two ``ring_clk`` samples, and a
       capture during a ring reset mixes two lengths into a third.
     - Minimum reset lengths of 16 ``clk`` and 4 ``ring_clk`` cycles, held
       data registers without reset, range check in the core.
     - bench ``both_resets`` (resets at the minimum length, at every offset
       across a transfer)
   * - L7
     - The SRAM model drives unknown read data after every rising edge.
     - Bank read registers load only in the cycle after a read.
     - four-state reset simulation (``make check-reset``, in CI); gate-level
       runs of the bench on the partition (run 08)
   * - L8
     - The SRAM views' 0.04 ns input slew limit cannot be met from more than
       about 10 um at ss.
     - A strong driver beside each pin, and the pins listed with the SDC's
       limit where they still miss.
     - sign-off electrical check of the routed top (run 18): 86 SRAM pins
       over the SDC's 1.0 ns at ss, in every bank, up to 4.33 ns at
       ``din0`` of ``u_bank6`` (its write data register drives 620 fF).
       Run 19's global route stage repairs slew with a 50% margin after the
       antenna diodes (4,296 slew violations found, 1,891 buffers); its
       routed top (run 22) reads 3,013 pins over at ss in all, and one SRAM
       output pin over its capacitance limit at tt and ff. Run 24's routed
       top has no SRAM pin over the SDC's 1.0 ns at any corner (worst
       0.68 ns at ss, ``u_bank5`` ``addr1[3]``, from the sign-off run's
       report) and none over its capacitance limit; its 785 pins over at
       ss are on the partitions' list nets. Run 40, with a buffer at each
       SRAM output that has a load over 60 um away (140 outputs): no SRAM
       pin over its capacitance limit or over the SDC's 1.0 ns at any
       corner, the address and mask pins held to the SDC's limit under
       ``[[timing.macro_pin]]`` in place of the view's 0.04 ns; run 42:
       the same, and no pin of the top over the SDC's 1.0 ns; closed
   * - L9
     - Read address pins sit on each bank's side and far edge.
     - Gaps of about 60 um between banks carry them.
     - top placement and route
   * - L10
     - Without top repeaters the sender drives 1.7 mm alone.
     - Sender share 2.0 ns, top 4.0 ns with repeaters counted in the top's
       cells.
     - flat timing with the worst crossing named (``make
       check-flat-timing``): on the routed top's extracted wires (run 18)
       the worst crossing between partitions has +3.916 ns of setup at ss
       and +0.528 ns of hold at ff; run 22: +5.077 ns
       (``u_acs1/list_out[392]`` to ``u_acs2/candidate[824]``) and
       +0.571 ns; run 24: +5.222 ns (``u_acs1/list_out[377]`` to
       ``u_acs2/candidate[809]``) and +0.498 ns, with flat timing passing
       in both modes; run 37, with the partition of run 35c: +5.525 ns
       (``u_acs1/list_out[376]`` to ``u_acs2/candidate[808]``) and
       +0.562 ns, passing in both modes; run 40: +5.405 ns
       (``u_acs1/list_out[375]`` to ``u_acs2/candidate[807]``) and
       +0.579 ns, passing in both modes; run 42: +5.459 ns (the same
       pair) and +0.580 ns (``u_acs3/list_out[415]`` to
       ``u_acs1/candidate[847]``), passing in both modes
   * - L11
     - Gated port registers in a partition spread 270 to 330 ps from the
       mean against 300 ps.
     - Clock gates placed and the tree built to hold the limit.
     - sign-off clocks check of the partition (run 08) and ``make
       check-hierarchy`` (run 18: port registers within 224 ps of their
       mean at ss, 99 ps at ff; runs 22 and 24: 217 ps and 101 ps; runs
       37, 40 and 42: 230 ps and 105 ps); the partition's sign-off clocks
       check passes (run 35c, signed off again before run 40)
   * - L12
     - A front end at the north strip's east end puts ``bm_data`` 3.6 mm
       from P0.
     - Front end at the inner corner of the L.
     - top placement
   * - L13
     - A core reset during output leaves the sink a packet without
       ``m_axis_tlast``.
     - The interface description states it and the frame processor discards
       the partial packet.
     - bench ``core_reset`` (reset during output)
   * - L14
     - The survivor SRAM has a typical view only, taken at 10% either way.
       The kit's own flip-flop and buffer are 1.6 to 2.0 times slower at ss
       and 0.59 to 0.76 times as slow at ff, so the bank read register
       after the falling edge and the write paths were timed far too kindly
       at both corners.
     - Slow and fast SRAM views scaled from the typical one by the kit
       cells' largest ratio at ss (1.975) and smallest at ff (0.592), checks
       made harder in the same step (the specification's SRAM timing views
       section, ``scripts/sram_derate.py``).
     - run 42's data with the scaled views: bank read +3.018 ns at ss, write
       hold +0.119 ns at ff, traceback address flight +6.939 ns at
       ``u_bank7``; the top's global route on them (run 46); no routed top
       on them has been signed off yet
   * - L15
     - The top's clock tree balances its registers on partition paths to
       the partition view's clock tree path, written with an ideal edge at
       the clock pin. The top's leg buffers give 0.37 ns there at ss, and
       flat timing read those registers 245 ps before the partitions'
       registers at ss (run 42).
     - The partition's views are written with the top's clock pin
       transition, the balance is measured again on the global routes, and
       the hierarchy check holds the two within 100 ps at ss and ff.
     - ``make check-hierarchy`` (run 42: -245 ps at ss, a miss, and -53 ps
       at ff); on the global routes of run 46 the balance read +38 ps, and
       no routed top has been measured since
