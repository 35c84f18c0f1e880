Run 53: partition views that leave room for the partition's antenna metal
=========================================================================

The top's antenna repair and its sign-off check read the partition through
its abstract. The view of run 52 gave each input the summed gate area of the
partition's cells on its net and each pin the diffusion of the partition's
drivers and diodes, but none of the partition's own metal. In the merged
layout a partition input's wire on the pin's layer and above joins the top's
wire, so the two levels can each pass while the net as a whole breaks the
rule. The same holds where a partition's driver reaches its output pin only
through a layer above the pin: the pin's own stub and the top's wire then
meet unprotected on the pin's layer.

OpenROAD cannot be told either of these in the LEF. A small case with one
macro and two buffers, routed and checked with ``check_antennas``, gave the
same ratios on the net from the macro's met2 output pin to a buffer input
whatever the pin stated:

===========================================================  ===============  ===============
macro pin ``Y`` (met2) states                                met2 side ratio  required
===========================================================  ===============  ===============
nothing                                                      120.16           400
``ANTENNAPARTIALMETALSIDEAREA 100 LAYER met2``               120.16           400
``ANTENNADIFFAREA 0.5``                                      120.16           2800
``ANTENNADIFFAREA 0.5 LAYER met3``                           120.16           2800
===========================================================  ===============  ===============

The partial metal is ignored, and a pin's diffusion counts from the pin's
own layer up (met1 below it stayed at 400), whatever layer it names.

Fix
---

``scripts/antenna_view.py`` now also reads the partition's routed DEF and
works out, for each pin net, the side area of the partition's wire on every
layer and the highest layer that wire uses:

- An input's ``ANTENNAGATEAREA`` is the room left for the top: over the
  layers from the pin's up, the net's gates (all of them from the wire's
  highest layer, the smallest one below it) less the partition's side area
  divided by the side-area ratio at the net's stated diffusion.
- A pin's ``ANTENNADIFFAREA`` is stated only where the partition's wire stays
  at or below the pin's layer, so that the driver or diode is joined there.
- Outputs whose driver is joined higher, and inputs that have no room left
  without a diode, are listed in ``build/lvd/views/lvd_acs.diodes``. The
  top's global route stage puts a ``diode_2`` beside each gate on such an
  output's net, or beside such an input's pin, before it routes.

The SRAM view keeps its 0.06 um2 on every input, since the kit gives no
view of the macro's wiring.

Partition
---------

The partition was built again from its synthesis (``make lvd_acs-final``)
with its files as at commit ``c21e578``, which the fix does not touch. The
first route repeated run 50's: 593 markers after iteration 16, in 2 h 8 min.
On its DEF the view gave::

   antenna_view: test_mode is read by no cell, as named
   antenna_view: diffusion input 6, diffusion left out output 14,
   diffusion output 469, input 889, input with less room than its gates 889,
   15 pins listed for diodes

Every input has some of its own wire on the pin's layer. Two examples:

====================  =====  =============  ==============  ========  ==========
pin                   layer  wire's top     side area, um2  gate um2  stated um2
====================  =====  =============  ==============  ========  ==========
``list_lo[317]``      met3   met3           37.17 (met3)    0.1965    0.1036
``clk``               met2   met4           424.64 (met4)   1.7040    0.7104
====================  =====  =============  ==============  ========  ==========

The clock input has no room without a diode (392.9 um2 of met3 on one
``clkbuf_16`` gate of 0.852 um2 gives 0.98 of the rule), so it is listed with
its diode. The 14 outputs listed are those whose wire rises above the pin's
layer.

Top to global route
-------------------

The top was then taken to global route on the new views (``make lvd-grt``,
twelve threads). Stage times: place 374 s, global route 548 s. The stage
put 60 diodes at the 15 listed pins of the four copies, and the antenna
repairs then went as follows (violations on the global routes, before and
after the jumpers, and diodes inserted)::

   first repair, iteration 1   2,883  1,457  7,121 diodes
                 iteration 5     226    156    978 diodes
   second repair, iteration 1  2,090    941  3,959 diodes
                  iteration 10    51     34    171 diodes

In all 25,373 diodes and 7,344 jumpers. A trial of the same stages on views
written from the partition's global route (no routed wire, so the values of
run 52's kind) put in 17,303 diodes and ended at 23 violations. The global
route left 6 tracks of overflow, as in run 52. Functional setup at ss read
+1.66 ns on the global routes and hold +0.10 ns; the clock balance read a
gap of 149 ps and added no delay cell (173 ps in run 52).

.. image:: img/lvd_grt_53.png
   :width: 600

Detailed route, stopped
-----------------------

The route stage (fourteen threads) was started on this global route and
stopped in its iteration 15 after 2 h 5 min, for the landing. Its markers
against run 52's::

   iteration      0       1       2      3      4      5      6      7
   run 53    33,813  21,307  19,812  7,376  4,184  3,248  2,723  2,445
   run 52    33,696  21,511  19,793  6,387  3,869  3,100  2,508  2,305

   iteration      8       9      10     11     12     13     14
   run 53     2,409   2,274   1,625  1,217    952    929    826
   run 52     2,264   2,218   1,715  1,086    823    731    616

The route follows run 52's closely and stands 210 markers higher at
iteration 14, with about 8,000 more diodes in the layout.

Not done
--------

No route of the top on these views reached its end, so no sign-off of the
top ran and the top's antenna figure in the README is still run 52's. No
check of the project measures the merged GDS, with the metal inside the
partition and the SRAMs; the sign-off antenna check reads the views above.
