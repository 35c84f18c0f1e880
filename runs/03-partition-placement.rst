Run 03: partition through detailed placement
============================================

``make lvd_acs-place`` at four threads, depth 3, from synthesis: 2 min for
synthesis through global placement and 2.5 min more for placement and views.

The floorplan is a 473.80 x 473.28 um die sized for 50% utilization of the
scanned netlist (51% with taps). The 1,373 pins sit on the own east edge
(447 pins on 666 met3 tracks, 67%) and the own south edge (926 pins on 1,447
met2 and met4 tracks, 64%). Each state's group holds its two predecessor
lists with its own list and decision bits between them. Every flop is a scan
flop (1,364), in two chains of 682 stitched by location after global
placement.

The first placement missed reset recovery by 0.70 ns: ``rst_n`` reached 1,800
flops through a 12-deep buffer chain. Buffer trees built for ``rst_n`` and
``scan_en`` before repair took recovery to +2.82 ns.

::

   worst slack max 0.23   tns max 0.00
   worst slack min 0.06   tns min 0.00
   slack  depth  start -> end
   0.234      1  last_merge -> scan_out[0]
   0.43       3  metric[7] -> list_out[7]
   2.16      22  step_metric[12] -> list_out[396] (stage B)

Global route at the platform's 0.2 derating shows 64.5% usage and an
overflow of 387, mostly met2 in the southern 200 um, where about 2 pins/um
enter on vertical layers. Without derating there is no overflow. Routing is
the next run's work; moving more list pins to the east edge, whose met3 is
about 22% used, is the fallback.
