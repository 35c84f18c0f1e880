Run 06: partition clock tree, routing and timing ECO
====================================================

The partition went from the scan netlist to a routed, filled database at
four threads through the clock tree and eight threads for routing. This is
the database that the partition's sign-off run and views come from.

Pins and global route
---------------------

The first global routes of the partition stopped on overflow along the
south edge next to the corner, where the pins leave on met2 and met4 at
about two a micron, while met3 behind the east pins stayed a third used.
Two changes cured it. The east edge now takes 40% of the list pins instead
of a third, and the edge keep-outs are 20 um deep at 30% instead of 8 um at
50%, which keeps the port registers out of the rows that the port buffers
fill. The layer adjustments are 0.2, 0.1, 0.15 and 0.1 on met1 to met4::

   Layer   Resource   Demand   Usage (%)   Overflow
   met1       45981    28578      62.15%          0
   met2       55575    38078      68.52%          0
   met3       36021    15074      41.85%          0
   met4       27738    15317      55.22%          0

Antenna repair on the global routes inserted 3,209 diodes in four rounds.

Clock tree
----------

The tree runs from the south-east corner pin. Insertion delay at ss is 2.23
to 2.82 ns over all registers, the two clock gates' branches included. The
stage reads the SDC again once the tree is built and repairs at both
corners: 193 hold buffers at ff, and two gate-enable paths from ``rst_n``
resized. The gate enable of ``u_gate_merge`` is the setup-critical path
(source 2.68 ns, target 0.94 ns, 2.14 ns of skew in its favour).

Detailed route
--------------

The first pass started from about 21,900 violations and reached none after
22 iterations. The check that follows found antenna violations on 59 nets,
whose repair (171 diodes) cost a second pass from 8,302 violations, and then
five nets (43 diodes) a third from 1,267. After that, check_antennas found
nothing. Detailed routing took 2 h 35 min at eight threads, most of it in
the first pass, which the crowded met2 under the south pins slows.

Timing ECO
----------

Extracted at ss with the maximum RC rules, the routed partition missed setup
on two endpoints::

   -0.286  step_metric[14] -> list_out[295]   (21 levels)
   -0.049  candidate[490]  -> scan_out[0]

The ECO stage (``flow/lvd_acs/eco.tcl``) reads the routed database and its
SPEF, repairs with 50 ps of margin, keeps unchanged cells locked through
legalisation, and reroutes the nets of changed cells. Two cells were
upsized (a nand2 and the scan flop ``candidate[490]``) on nine nets, which
routed with no violation and no antenna.

==============================  ===============  ===============
extracted, 5% OCV               routed           after ECO
==============================  ===============  ===============
setup WNS at ss                 -0.286 ns        +0.105 ns
setup TNS at ss                 -0.34 ns         0.00
hold WNS at ff                  +0.102 ns        +0.102 ns
hold WNS at ss                  +0.515 ns        +0.515 ns
router violations               0                0
antenna violations              0                0
cell area (utilization)         130,963 um2      130,968 um2 (61%)
==============================  ===============  ===============

These are the flow's own figures, with the SDC's port budgets and OpenROAD's
extraction. The sign-off run of the same database is run 08.

Two faults of the flow itself came to light. The make rules gave the routing
thread count as a target-specific variable, which make passes to every
prerequisite, so every stamp changed and the whole partition was rebuilt
from synthesis once. The setting is now given to its own stage only, and a
rerun of global placement from the rebuilt power grid database came out
byte-identical to the database that the route used. The fan-out trees of
``rst_n`` and ``scan_en`` name a buffer and its output net alike, so that
OpenSTA reads some SPEF nodes of those nets as instance pins (``pin
scan_en_buffered1926_tree2004:179 not found``) and leaves them partly
annotated. That is open.
