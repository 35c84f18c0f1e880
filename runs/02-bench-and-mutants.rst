Run 02: bench and mutants at both levels
========================================

``signoff run signoff/lvd.toml --only lock,design,bench,mutants`` on the
depth-3 RTL. All eleven bench runs pass in 2.7 s of Verilator time, and the
workload prints ``FIGURE decoded_mbps 40.00``.

The first mutant run caught 23 of 30 mutants over all modules (85% needed)
and 17 of 20 in control logic. Four survivors sat in rank-2 metrics, a merge
select, a bank decision bit and a candidate register bit. Such faults show
only when a rank-2 path reaches the output, which the first vector sets
almost never did. Two control survivors broke real rules: the output waited
for ``m_axis_tready`` before raising ``m_axis_tvalid``, and a ring write that
lands inside a configuration transfer could be lost in the core.

The fix was in the bench, not the design: a ``noise`` run of 22 frames at
the decoding threshold (eleven rank-2 wins, five rank-1 wins, three frames
where all fail), a check that ``m_axis_tvalid`` rises while
``m_axis_tready`` is held low, and ring write bursts that land inside a
transfer.

==========  ========  =======
draw        before    after
==========  ========  =======
all         23 of 30  27 of 30
control     17 of 20  19 of 20
==========  ========  =======

The four survivors left change nothing that a port shows: the output's count
pulse and the tracer state without reset (both reload before use), a bank's
write chip select inverted (the write register holds its row, so the row is
written a cycle late with the same data), and one partition's ``dec_valid``
stuck high (the banks rewrite the same row with the same data).

A power-up fault was found on the way. With ``rst_n`` low from time zero the
reset synchronizer makes no falling edge, and the gated metric registers saw
no clock, so the first frame after power-up decoded from equal start lists
(``lists`` run, bytes ``ac 8e f3`` for ``a0 6c b3``). The partition's clock
gates now stay open while reset is asserted.

The partition is tested in place by the same bench. Its draw first caught 23
of 30: faults in rank-1 and rank-2 sums of single states, which only a frame
sent at rank 1 or 2 shows. Twenty-two heavy-noise frames (every CRC fails,
so the rank-0 path is compared bit for bit) caught one more, and ten short
frames won at rank 2, each picked with the model because a small change at a
low-rank sum of the state in question alters its output, caught three more.

==========  ========  ===========
draw        before    after
==========  ========  ===========
all         23 of 30  27 of 30
control     13 of 20  13 to 15 of 20
==========  ========  ===========

The control draw moves between runs on the same files. Its survivors are
the terms that hold the partition's clock gates open during reset and two
pulse registers without reset; sign-off sets the gate terms aside by rule in
some runs and not in others, depending on whether its analysis finishes.
None of them changes what a port shows. The item stays open in
``signoff/pending``.
