Run 04: top through placement
=============================

``make lvd-place`` at six threads: synthesis 19 s, floorplan 5 s, power grid
11 s, scan 90 s, placement 684 s (about five minutes of it a trial global
route for the congestion map).

The die is an L polygon with a 3,049.8 x 2,698.2 um bounding box and a
1,380.0 x 1,550.4 um notch, 6.09 mm2 inside the L. The outline was drawn for
the depth-4 partition of 560 um; the depth-3 partition is 473.8 um, so the
spine arms came out at 711 x 598 um instead of the 380 x 300 um that depth 3
needs. The crossbar channel is 156 um, so that the crossbar core fits at 46%.
P0 and P1 take the north bank row and P2 and P3 the south row, by distance
from their decision pins.

The top's own logic synthesized to 10,663 cells (91,730 um2, 2,108 flops).
Placed, it holds 15,699 cells (162,664 um2) besides taps, of which 3,385 are
repeaters and buffers in the west arm, against about 2,300 planned. The
chains are 656, 656 and 656 flops on bits 8 to 10 and 140 ring flops on bit
11, each traced end to end. The fences start at 46% and reach 46 to 54%
after repair.

::

   functional mode, ss, 5% OCV, ideal clocks
   wns max -0.21   tns max -0.91     (front end: depuncture first_symbol[0])
   wns min +0.12 at ff
   longest list-bus crossing inside the top: 2.71 ns (P1 to P2) of 4.0 ns
   read address to SRAM +6.1 ns, read data to bank register +2.4 ns

The crossing through the partitions could not be timed with the partition's
placed Liberty view, which gives ``list_out`` a clock-to-output of about
-5.1 ns. The views are rewritten from the routed partition next.

A trial global route with ten iterations overflows by 32,009 (38.9% usage),
mostly on met1 and met2, and thirty iterations made it worse (60,022). Many
overflowing routing cells report a capacity of zero over the banks and
partitions, which points at the routing grid and blockages rather than at
demand: only 402 nets cross the southern bank row. This is the next run's
first work, together with shrinking the outline to the depth-3 cluster.

``signoff run signoff/lvd.toml --early build/lvd/scan.odb`` passes lock,
constrained, exceptions, sdc and taps.
