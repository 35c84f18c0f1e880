Run 09: top global route against the partitions' pin edges and the south arm
============================================================================

Run 07's global route stage overflowed by 18,508. This run found three
causes in the congestion report and the heat map, changed the floorplan and
the grid for each, and judged every change by a trial global route at
placement. It ran at six threads on the partition's placed views, so the
timing figures are estimates.

Causes
------

Partition pin edges. The spine's vertical overflow sat within about 40 um of
the partitions' pin edges, with almost none in the middle of the arm.
Repair had put repeaters right beside the partition pins, level with the
edge, so the first row along the edge was the only horizontal path and the
router crossed the partition instead::

   net10301: place10304/A (buf_2) at (221,2008), u_acs0/list_hi[162] at (221,2021),
             driver place10305/X (buf_4) at (715,2021)
   capacity:0 usage:1

South arm. The heat map showed the gaps between banks, the channel centre
and the south strip's centre saturated. 363 nets cross the southern bank row
vertically, most of them repeaters, output and ring nets. The channel
overflowed by about 650 and the south strip by about 360.

met5. With 3.4 um pitch, met5 holds 65,810 of the top's 1.76 million routing
resources, and its straps took about a third of that. Thinning the straps
over the banks and partitions to one pair in four (108.8 um) left the
global router's met5 resources and the overflow unchanged (65,810 to 66,156,
7,904 to 7,918), since the router counts them by track; the change stays for
the detailed router, where straps do block tracks.

Two tools were tried and dropped. Region adjustments on met2 over the fences
gave ``met2 Vertical 657916 12499347 -1799.84%``, a capacity that fits x and
y swapped for vertical layers, which made the spine look free when it was
not. ``global_route -use_cugr`` reported 13,169 nets with overflow.

Changes
-------

* Hard blockages 21.76 um (eight rows) deep along every partition pin edge,
  carried across the other spine arm, with the rows under them cut so that
  no tap lands inside. The floorplan check now fails on a pin edge without
  such a blockage.
* Gaps between banks from 60 to 68 um, the channel from 156 to 177 um and the
  south strip from 62 to 76 um.
* met5 straps over the banks and partitions at one pair in four.
* Layer adjustments of 0.25, 0.2, 0.1, 0.1 and 0 on met1 to met5, close to
  the platform's 0.2.

The outline is now 3,049.8 x 2,529.6 um (7.71 mm2), with the notch of
1,660.6 x 1,292.0 um, and 5.57 mm2 inside the L.

=============================================  ===========================  ======
change                                         overflow met1/2/3/4/5        total
=============================================  ===========================  ======
run 07 stage, adjustments 0.45/0.35/0.1/0.1/0  5,796/5,095/4,410/2,552/655  18,508
same placement, 0.2 on every layer (trial)     1,826/1,503/2,887/1,255/433  7,904
met5 thinned over the macros (trial)           1,910/1,566/2,892/1,106/444  7,918
wider south arm, 0.25/0.2/0.1/0.1/0 (trial)    3,975/5,438/2,181/1,179/407  13,180
eight-row pin-edge blockages (trial)           156/170/1,307/460/307        2,400
same, global route stage after the clock tree  182/190/1,278/380/256        2,286
=============================================  ===========================  ======

The blockages along the pin edges removed the spill over P0 and P2. What is
left is mostly a line of vertical overflow in the vertical arm just below
the level of P2 and P3's north edges, where legalisation lines repeaters up
along the blockage's lower edge, and smaller amounts at the south strip's
centre, the spine centre and over the southern bank row.

Timing and supply
-----------------

After the clock tree, setup is +0.58 ns at ss and hold +0.09 ns at ff
(flow view, the partitions ideal). The partition clock pins arrive at 3.836
ns at ss, the top's registers at a mean of 3.874 ns and the banks' clock pins
at 3.80 to 4.35 ns. An estimate of static IR drop with OpenROAD's own
analysis (activity 0.1, 5 mW per SRAM, 9.0 mW per partition, met5 feed
points) went from 0.23% to 0.57% on VDD and from 0.27% to 0.50% on VSS with
the thinner met5, against the top's 2.0%.

Antenna repair on the overflowed global routes ran for over half an hour
(3,942 diodes and 3,060 jumpers on 2,458 violations). Detailed routing was
not started.

Run times at six threads: floorplan 6 s, power grid 12 s, scan 71 s,
placement 525 s with a five-minute trial route, clock tree 182 s, first
global route 3 min 24 s.
