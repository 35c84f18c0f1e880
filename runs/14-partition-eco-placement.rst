Run 14: partition slew ECO, three placements of the resized buffers
===================================================================

Run 11's ECO had stopped at two router markers. This run gave the ECO's
routing marker rounds (``flow/common/route_clean.tcl``) and tried three ways
of placing the cells that repair changes. Each started from the routed
database of run 06 at eight threads, and each was stopped; none gave a
database. The partition's sign-off database stays the one of run 08.

Repair was the same each time::

   [INFO RSZ-0034] Found 191 slew violations.
   [INFO RSZ-0039] Resized 186 instances.
   [INFO RSZ-0038] Inserted 6 buffers in 193 nets.
   eco: 195 new or changed cells on 398 nets, 392 wires destroyed

a. Resized cells locked where they stood, as in run 11
------------------------------------------------------

The router came down to the same two markers as in run 11 (met1 and mcon
spacing between ``_00032_`` and ``_07847_`` at 428.8, 357.6 um) and kept them
to its 64th iteration; the late iterations took up to 15 minutes each. The
first marker round destroyed and rerouted the 16 nets on the cells within
3 um of the markers, and ended its iterations with four markers.

Reading the database of run 06 there: the marked pins belong to a buffer
(``place202``, buf_2, input on ``_00032_``) and an a21oi_1 (``_16258_``,
input on ``_07847_``) with a two-site filler between them. The check added
for attempt c then showed that 153 of the 186 resized cells overlap a
neighbour where they stand: locked, they were never legalized, so run 11's
approach could not have given a legal placement.

b. Every new and resized cell padded by a site and legalized
------------------------------------------------------------

195 cells moved, up to 63 um. The first iteration ended at 54,534
violations.

c. New cells and overlapping resized cells legalized
----------------------------------------------------

159 cells moved, up to 43 um. The first iteration ended at 45,139
violations, 21,413 of them met1 shorts and 16,195 met2 shorts, and the
router's met3 and met4 wire fell by 35,000 and 34,000 um as it tore up the
wires of the nets under the moved cells::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   met4
   Metal Spacing        0      0   2532      0   2175      0    264      8
   Short                0      0  21413    100  16195      9    444    119

Diagnosis
---------

The resized cells are the list input buffers in the rows behind the pin
edges, where met1 and met2 are fullest. A larger buffer does not fit where
the small one stood, and every legal place near it lies under other nets'
routed wires. The slew of these nets therefore has to be met before
detailed routing, at the stage that sizes the input buffers and places the
antenna diodes, and not by an ECO on the routed database. The ECO stage keeps
attempt c's legal placement, since it is the only one of the three that
gives a legal database, and its routes stop at 20 iterations with marker
rounds after them.
