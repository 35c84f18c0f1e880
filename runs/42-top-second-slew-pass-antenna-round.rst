Run 42: a second slew pass on the top's global routes, and antenna rounds
=========================================================================

Run 40 left the top open on slew at ss (22 pins on two nets from partition
output buffers to spine mouth buffers, worst 1.164 ns against 1.0 ns) and on
antennas (466 nets over a ratio). This run takes run 40's flow and
databases up to the clock tree, on run 35c's partition views, at six
threads (eight for the route), and changes two stages.

Diagnosis
---------

- Slew. On run 40's global-routed database, with the global route's
  parasitics, ``partition_out15047`` read 0.81 ns at
  ``spine_mouth_buffer13922`` and ``partition_out15523`` 0.72 ns, over the
  global route stage's own target of 0.6 ns (a 40% margin on 1.0 ns),
  though that stage ends with a repair at that margin. Running the same
  repair again on that database found 41 nets over the target, these two
  among them, and mended them (30 cells resized, 16 buffers): the repair's
  own legalization and incremental reroute change the routes of the nets
  beside what it changes, after it has judged them.
- Antennas. The global route stage's second antenna repair was still
  converging at its fifth iteration (2,841, 1,469, 776, 468 and 359
  diodes), and the route stage takes no antenna round.

Changes (flow/lvd/grt.tcl, flow/lvd/route.tcl)
----------------------------------------------

- Global route stage: the last slew, capacitance and hold repair runs in two
  passes, each on the global routes that the one before leaves.
- Global route stage: the second antenna repair takes up to ten iterations.
- Route stage: one antenna round was tried, and is not kept (below).

Global route
------------

The second antenna repair went on to 274, 238, 199, 156 and 73 diodes in
iterations 6 to 10, and left 14 violations on the global routes. The slew
repair's first pass found 262 nets over its target (210 cells resized, 72
buffers, 5 hold buffers), and its second pass 44 (32 resized, 17
buffers)::

   [INFO RSZ-0034] Found 262 slew violations.     (first pass)
   [INFO RSZ-0034] Found 44 slew violations.      (second pass)

The stage took 9 min 14 s, and left no overflow. Its first global route's
congestion map:

.. image:: img/lvd_grt_congestion_42.png

Detailed route
--------------

The route converged as run 40's did: 29,328, 18,383, 16,999, 4,430, 1,640,
898, 478, 232, 130, 129, 41, 21, 21 and 0 markers in iterations 0 to 14.
The antenna check on it then found 451 nets over a ratio (run 40: 466), so
the extra iterations at the global route changed little: the nets over the
limit are those whose detailed wires differ from their global routes.

Two antenna rounds were tried on that route, each from the same start:

============================  ================  ============================  ============
repair                        diodes, jumpers   router markers, it. 0 to 7    stopped at
============================  ================  ============================  ============
five iterations, margin 30%   2,669, 99         60,704, 28,229, 24,662,       an hour
                                                14,816, 11,647, 9,450,
                                                7,986, 7,535
one iteration, margin 10%     1,451, 0          43,204, 19,927, 17,047,       40 min
                                                9,507, 6,712, 5,482, 4,431,
                                                3,958
============================  ================  ============================  ============

The tool warns that only one iteration serves on detailed routes::

   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.

and the first round's later iterations worked on fresh global routes,
adding 434 diodes and 99 jumpers. In both, the router started again over
the whole top and converged more slowly than the first route (232 markers
at iteration 7), and both were stopped. A round thus costs more than the
route itself, and the route stage keeps taking none.

The result kept is the route before the round: the route stage writes its
database before a round, and the stage's closing steps (antenna report,
fill, supply connection, placement check, database, DEF and netlist) were
run on it, as the stage with no round runs them. ``make`` with the
committed flow runs the route stage with no round. To check that, the top
was built again in a clean clone of commit ``cd29584`` (``make lvd-final``
at the default threads, with the partition's build of run 35c copied in):
its synthesis netlist, every stage database, and the route's database,
DEF and netlist came out byte for byte as this run's, and its GDS the
same apart from the date fields of its library and structure headers. The
route took 33 minutes there, beside the trials of run 44 and a CI run.

Sign-off
--------

``signoff run signoff/lvd.toml -j 6 --record``, with run 35c's partition::

   SIGNOFF OPEN lvd (not signed off): 28 passed; open: antenna, levels

- electrical passes: no pin over a slew or capacitance limit (run 40: 22
  pins on two nets), and the pending row is removed.
- antenna: 451 nets, 283 on met3, 209 at partition pins, 12 at SRAM pins;
  worst u_bank3's SRAM ``addr1[6]`` on met3, 7,785 against 400, as in run 40.
- Every other check passes. Setup +0.931 ns at ss and hold +0.0578 ns at
  ff (run 40: +0.905 and +0.0598 ns); clock slew 128.89 ps at tt against
  150 ps; port registers within 0.279 ns of their mean at ss against 0.5
  ns (run 40: 0.263 ns); IR 0.49% (VDD) and 0.40% (VSS); power 150.41 mW;
  cell area 241,475 um2 (run 40: 238,399). Routing, DRC and LVS pass. The
  figures are in ``runs/signoff.csv``.

Own checks on this sign-off run's data
--------------------------------------

- Flat timing (``make check-flat-timing``): func +0.103 ns setup at ss
  (inside the partition, as alone) and +0.058 ns hold at ff; worst
  crossing between partitions +5.459 ns setup
  (``u_acs1/list_out[375]`` to ``u_acs2/candidate[807]``) and +0.580 ns
  hold (``u_acs3/list_out[415]`` to ``u_acs1/candidate[847]``); shift
  passes at ss and ff. The top's 219 registers on partition paths reach
  their clock 245 ps before the partitions' registers at ss (run 40: 290)
  and 54 ps before at ff (run 40: 73).
- Traceback (``make check-traceback``): four cycles at every bank;
  farthest ``u_bank7`` at 2,122 um, address flight +7.039 ns at ss.
- Hierarchy (``make check-hierarchy``): partition clock pins spread 8 ps at
  ss and 4 ps at ff; port registers within 230 ps and 105 ps of their
  mean; IR 0.39% (VDD) and 0.42% (VSS) in all.
- Scan flush of the routed top (``make check-scan-lvd``): 12 chains, 7,676
  bits, pass.

Layout
------

.. image:: img/lvd_route_42.png

What remains open at the top: antennas (451 nets) and ``levels``, which
waits for the partition's PASS.
