Run 46: the top's global route with the SRAM's scaled views (trial)
====================================================================

A trial of the top's flow changes on run 35c's partition views, from run
42's scan database to the global route, at four threads (six for the global
route), while the partition of run 45 was routing. It was not routed in
detail; run 47 builds the top on run 45's partition.

Changes tried
-------------

- The SRAM's slow and fast views, scaled from its typical view by the kit
  cells' ratios (late 1.975 at ss, early 0.592 at ff), in every stage.
- A buffer at each SRAM input whose driver lies more than 60 um from the
  pin (``buffer_sram_inputs`` in ``flow/lvd/place.tcl``). Run 42's route
  left 12 SRAM inputs over an antenna ratio, worst ``u_bank3``'s
  ``addr1[6]`` at 7,785 against 400 on met3. An SRAM input states a gate
  area of 0.06 um2, so about 15 um of met3 breaks the rule unless the
  driver's diffusion joins the wire on that layer.
- The clock balance between the top's registers on partition paths and the
  partitions measured again on the global routes, with delay cells on the
  early side (``flow/lvd/balance.tcl``, shared with the clock tree stage).

What the run showed
-------------------

::

   place: 122 SRAM outputs buffered at the pin
   place: 310 SRAM inputs buffered at the pin
   place: 1912 partition outputs over 0.3 ns buffered at the pin
   ...
   [INFO GRT-0015] Inserted 1404 diodes.
   [INFO GRT-0009] rerouting 762 nets.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (69, 202) usage=65535 limit=2200

The second antenna repair's incremental reroute stopped on an edge whose
usage had wrapped below zero, at gcell (69, 202), on ``u_acs2``'s pin edge.
The stage now catches that error, routes every net again from the start
(the diodes stay in) and repairs on; in the trial that went through, with
2,119 more diodes in the first iteration after it and 42 in the last.

On the global routes the balance read::

   balance: on the global routes, partners 4.278 ns, partition pins 2.058 ns, view 2.183 ns, gap 0.038 ns
   balance: 0 delay cells on the global routes, gap 0.038 ns

So the global routes do not account for the 245 ps that flat timing read on
run 42's routed top. The view's clock tree path does, in part: the top's
leg buffers gave 0.37 ns of transition at the partition clock pins on these
global routes, and the partition's view had been written with an ideal
edge there. Written again with 0.37 ns at the clock pin, run 17's route
gave a clock tree path of 2.340 ns against 2.183 ns. The partition's views
now take the top's clock pin transition (``flow/lvd_acs/views.tcl``).

The rest comes from the routed wires. Flat timing reads each pin at the
midpoint of its early and late arrival, so run 42's figures, taken late with
the 5% derate, become 4.21 ns for the top's registers on partition paths
(4.010 ns at the midpoint) and 2.09 ns at the partition pins (1.994 ns). On
the global routes they were 4.278 and 2.058 ns: the register tree came out
about 70 ps faster routed and the branch to the partitions about 30 ps
slower, about 100 ps between them that the balance on the global routes
cannot see. With the view's 157 ps, that accounts for the 245 ps.
