Run 16: the top's first detailed route
======================================

The global route of run 13 (1,129 of overflow, 149 congested cells in its
report) was routed in detail at eight threads, on run 08's partition views,
from the global route stage of commit ``530fa86``. The route stage starts
when the report holds at most 200 congested cells.

Global route stage
------------------

With ``-allow_congestion`` the stage's five antenna rounds took about ten
minutes. They found 3,405, 1,145, 620, 429 and 348 violations, put in 6,089
jumpers and 16,179 diodes, and left 217. Timing on the global route's wires
then read -3.81 ns of setup in the functional mode (-15.55 ns in all) and
+0.04 ns of hold. The same clock tree database read +0.20 ns on placement
wires and -2.33 ns on the global route's wires before any diode went in; the
worst path runs from the output's byte index through a fan-out of 44 and the
candidate buffer's selection to ``m_axis_tdata``, with slews of 1.1 to 2.5
ns on buffers driving 0.3 to 0.6 pF::

      44    0.638    1.082    0.841    8.520 ^ place8794/X (sky130_fd_sc_hd__buf_12)
      22    0.368    1.568    1.686   11.639 ^ u_traceback/place8791/X (sky130_fd_sc_hd__buf_4)
       1    0.317    2.489    2.018   18.375 ^ u_traceback/u_candidate_buffer/_4424_/Y (sky130_fd_sc_hd__nand2_2)
                                    -2.335   slack (VIOLATED)

Repair on those wires was dropped from the stage: with overflow left, each
move's incremental reroute works at the overflow, and ``repair_timing`` had
not finished its first pass over 288 endpoints after 20 minutes.

Detailed route
--------------

=========  ==========  =====================================
iteration  violations  time
=========  ==========  =====================================
0          48,721      8 min
1          36,933      7 min
2          34,549      7 min
3          22,448      29 min
4          18,808      26 min
5          16,806      25 min
=========  ==========  =====================================

After iteration 3 most violations were met1 and met2 shorts::

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
   Metal Spacing        0   2157      0    992      0    450      0     37      0    138
   Short                0  11536     18   5549      1   1210      2    275      0     54

The router put 1.50 million um of wire on met1, 31% of the top's 4.82
million, since the global route's met1 adjustment is 0.15. A global route
experiment on the same clock tree database cut met1 and met3 over the logic
fences by a further 0.4 and 0.1 with region adjustments: the overflow rose
from 1,129 to 4,831 (met1 1,832, met3 1,985), so the fences' own wiring needs
their met1, and the fences at 46% are where routing is short.

The router's report after iteration 5 (12,610 markers, 7,350 on met1 and
4,232 on met2) puts them where the global route left its overflow: 7,018 in
the 250 um square at the crossbar fence's west end (x 1,000 to 1,250 um,
y 500 to 750 um), 2,710 around the front end under the notch corner, and
2,554 in the horizontal spine arm's west half between P0's and P2's pin
edges (x 250 to 500 um). The banks' gaps and rows hold 2. A clean route
therefore needs those three places cleared in the global route first.

Two more global route experiments on the same database, without antenna
repair, compared the layer adjustments (the report's congested cells and
their overflow, and the functional setup slack on the global route's wires):

==========================================  =====  ========  =========
adjustments met1 / met2 / met3 / met4       cells  overflow  setup
==========================================  =====  ========  =========
0.15 / 0.15 / 0.05 / 0.05 (run 13)          149    197       -2.33 ns
0.25 / 0.15 / 0.05 / 0.05                   304    484       -2.48 ns
0.25 / 0.2 / 0.1 / 0.1 (run 10's)           346    550       -2.95 ns
run 13's, less 0.4 and 0.1 over the fences  2,308  4,029     -
==========================================  =====  ========  =========

Taking wire off met1 doubles the congested cells, and the global route's
wires cost over 2 ns of setup at every setting, so the top's long nets need
repeaters sized on routed wires rather than on placement estimates.

The route stage now stops its routes at the router's iteration 5, with one
antenna round, to give a complete database for a first sign-off run. That
run was stopped in its antenna round before it wrote a database, so the top
has no GDS or sign-off figures yet.
