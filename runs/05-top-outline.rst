Run 05: top outline derived from the depth-3 cluster
====================================================

Run 04 kept the outline drawn for a 560 um partition, so the spine took the
slack. The floorplan script now builds the outline from the arms: the south
arm of 1,150 um and the die width of 3,050 um stay, set by the banks, and
the west arm is the cluster of four 473.8 um partitions around spine arms of
380 um and 300 um.

============================  =====================  =====================
figure                        run 04                 run 05
============================  =====================  =====================
bounding box (um)             3,049.8 x 2,698.2      3,049.8 x 2,401.8
notch (um)                    1,380.0 x 1,550.4      1,710.3 x 1,253.9
area inside the L (mm2)       6.09                   5.18
spine arms (um)               711.2 x 598.4          380.9 x 301.9
repeaters in the west arm     5,473                  3,837
placed WNS at ss (ns)         -0.21                  +0.19
trial global route overflow   32,009 (38.9%)         12,315 (41.2%)
============================  =====================  =====================

The overflow by layer went from 14,436 / 10,203 / 4,467 / 2,574 / 329 on
met1 to met5 to 3,217 / 3,878 / 3,232 / 1,544 / 444.

Most of what is left sits in routing cells with zero capacity: in the notch,
over the partitions and over the banks. The global router blocks every layer
over a block macro, met5 included, and about 314 nets, most of them repeater
nets from timing-driven placement, have their ends on either side of a
partition or the notch, so their legal path leaves their bounding box and
the router crosses the blocked cells instead. An example is ``dec_data[188]``
from u_acs3's pin at (1269, 1620) to a buffer at (1665, 1141) under the
notch. The rest, about 3,570, is ordinary congestion at the spine centre and
in the south strip's centre. Placing the partition-to-bank repeaters along
the spine path is the next step. Detailed routing was not started.

The floorplan check now holds the bounding box, notch and spine to these
sizes and fails on the old outline (three checks).
