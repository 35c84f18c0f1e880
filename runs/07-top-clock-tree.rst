Run 07: top clock tree and first global route stage
===================================================

Three changes went into the top's flow after run 05, each judged by a trial
global route at placement, then the clock tree and the first global route
stage were added. All of it ran at six threads on the partition's placed
views, so the figures below are estimates for the partition's arcs.

Spine-foot buffers
------------------

Between the partition cluster and the south arm, a wire can only run down the
spine's vertical arm, since both the partition and the SRAM abstracts block
met1 to met4 over their whole area and met2 and met4 are the only vertical
layers. The router keeps to a net's bounding box, and repair put repeaters
on the straight line, so a net from a partition's far edge or from the front
end under the notch had no legal path and crossed a macro or the notch::

   capacity:0 usage:1 overflow:1 bbox = (1455.9, 1635.3) ...

Placement now gives each such net a buffer at the foot of the vertical arm
that takes over the pins on the far side. The log reads
``spine mouth: 249 nets cross, 170 buffered``, then 26 more after timing
repair, then none.

Outline
-------

With the buffers alone the trial overflow rose from 12,315 to 13,425, moved
into the 93 um north strip that also holds the front end, and stayed at the
spine centre. The spine arms went from 380 x 300 um to 430 x 340 um, the
south arm from 1,150 to 1,210 um and the south strip from 50 to 60 um. The
north strip is now about 145 um high.

=========================  ===========  ============  ===================
trial global route          run 05       buffers only  buffers and outline
=========================  ===========  ============  ===================
bounding box height (um)    2,401.8      2,401.8       2,499.7
area inside the L (mm2)     5.18         5.18          5.48
overflow on met1            3,217        4,386         1,826
overflow on met2            3,878        3,080         1,503
overflow on met3            3,232        3,503         2,887
overflow on met4            1,544        2,047         1,255
overflow on met5            444          409           433
overflow in total           12,315       13,425        7,904
=========================  ===========  ============  ===================

The die stays 3,049.8 um wide.

Clock tree
----------

The banks' and partitions' clock pins are taken off the clock net before
the tree is built. Each SRAM clock pin then joins the leaf net of its
nearest bank register, the four partition pins get a branch of their own
(a buffer at the foot of the arm and one at the spine centre), and delay
cells go on whichever side is early. ``ring_clk`` is delayed to ``clk``'s
mean arrival, since without that the free test controls failed hold into
about 1,500 endpoints.

The placed partition's view gives a clock tree path of 6.9 ns, an unbuffered
net rather than a tree, so the stage treated the partitions as ideal here.

=================================  ===========  ===========
arrival                            ss           ff
=================================  ===========  ===========
partition clock pins (all four)    3.831 ns     1.455 ns
top registers, mean                3.874 ns     1.507 ns
``ring_clk`` registers, mean       3.961 ns     1.504 ns
bank SRAM clock pins               3.89-4.42    1.51-1.72
=================================  ===========  ===========

The banks arrive up to 0.54 ns after the register mean. Setup after repair
is +0.01 ns at ss (TNS 0) and hold +0.05 ns at ff, from 490 setup and 9 hold
endpoints before repair. An estimate of flat timing on these databases (the
partition's clock tree database, placement parasitics) found the top's
registers on partition paths 2.24 ns ahead of the partitions' registers at
ss, since the partition's own insertion delay of about 2.6 ns is not in the
placed view. That awaits the routed partition's views.

Global route stage
------------------

The first global route stage used layer adjustments of 0.45, 0.35, 0.1, 0.1
and 0 on met1 to met5, from the closing notes for flat sky130hd blocks. It
cut the capacity by 12% and overflowed by 18,508 (5,796 / 5,095 / 4,410 /
2,552 / 655 on met1 to met5, 44.9% usage): about 1,100 at the front end in
the north strip, 1,500 around P0's south edge, 1,800 in the spine next to
the partitions' pin edges, and 1,800 in the centre of the south strip.
Antenna repair on those detoured routes inserted 6,094 diodes and 2,234
jumpers, and the run was stopped after 20 minutes of it. Detailed routing
was not started.

Run times at six threads: floorplan 5 s, power grid 15 s, scan 108 s,
placement 896 s (five minutes of it the trial global route), clock tree 266
s, global route about six minutes before antenna repair.
