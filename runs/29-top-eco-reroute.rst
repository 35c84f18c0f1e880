Run 29: an ECO of the routed top, stopped in its reroute
========================================================

Run 27's route stage left 165 markers at the router's twelfth iteration,
122 of them in the west arm at x 380 to 455 um, y 2,132 to 2,332 um, and
sign-off read 126 pins over the slew limit at ss. This run is the ECO stage
of commit ``265731c`` (``flow/lvd/eco.tcl``) on run 27's routed database,
at six threads, beside the partition's ECO (run 28) at eight.

Diagnosis
---------

The markers in the west arm sit on a patch that the global route stage's
last slew repair filled. Listing the cells in x 390 to 425 um, y 2,310 to
2,330 um gave 35 buf_6 repeaters (``load_slew*``), 13 diodes and taps, and
only a few fill cells: the rows were full, and every repeater brings two
pins on long list nets. The markers' nets are mostly these repeaters'
(``net15470``, ``net15488``, ``net15497``, ``list[302]``). The 43 markers in
the south arm lie among the traceback's fenced cells.

The stage
---------

The ECO extracts the routed database (its own reading gave the same 126
slew violators as sign-off), spreads the 160 free cells within 10 um of a
marker as the placement stage spreads repeaters, repairs slew and
capacitance 10% inside their limits and hold at ff on the extracted wires,
and legalizes only the changed cells and their neighbours::

   eco: 165 route markers, 160 free cells within 10.0 um of them
   spread_free_cells: 148 of 160 cells moved to a bin with room, by 40.7 um on average; 0 without room within reach
   [INFO RSZ-0034] Found 105 slew violations.
   [INFO RSZ-0039] Resized 26 instances.
   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco_place: 191 spread, new or resized cells, 709 cells free

The repair inserted no repeater on the long list nets, only resized their
drivers.

Router read-back
----------------

The first version destroyed only the wires of the changed nets and of the
nets at the markers (566 nets) and kept the rest. The router stopped in its
first iteration::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(42.55, 99.11) end=(42.09, 99.79), layer met2 on net net9445
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(329.13, 1897.5) end=(330.05, 2118.54), layer met3 on net net11744
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(479.32, 1399.1) end=(493.58, 1398.42), layer met3 on net net13022

It reported 123 such wires, on nets that the ECO had not touched, most with
one end on a partition's or an SRAM's pin edge (x 479.32 um, y 1,841.44,
2,363.68, 108.8 or 1,207.77 um) and three on clock nets. Decoding every
stored wire after each step of the ECO (after the snapshot, the spread, the
repairs, the placement and the incremental global route) found no
non-orthogonal segment in any of them; ``net11744``'s stored path is the
router's own, with an extended point at its partition pin. The router
therefore fails in reading back its own wires from a saved database; in
the session that routed them it took them up again for run 27's antenna
round without this error. Reading the route stage's DEF instead gave no
guides, since the global router skips nets that have wires, and the router
stopped with DRT-0626.

The second version destroyed every signal wire and routed all nets again
from the guides, as the partition's ECO does.

Result
------

The full reroute converged far more slowly than the route stage's first
route::

   iteration   0       1       2       3      4      5      6      7      8
   run 27      31,677  19,752  18,231  6,239  3,295  2,520  2,007  1,751  1,446
   run 29      34,889  22,870  20,789  8,812  6,141  5,413  4,994  4,815  4,678

From the seventh iteration on each took about 18 minutes at about two
threads' worth of work (``cpu time = 00:36:40, elapsed time = 00:17:49``).
At that pace it could not reach run 27's 165 markers in the time left, so it
was stopped after iteration 8. Commit ``d036b3b`` takes the ECO stage out
again, and the top's GDS and sign-off stay on the route stage's database.

What is left
------------

- An ECO on the top must route every net again, since the router cannot
  take up the saved route's wires. A full reroute at the route stage's
  eight threads, or the spreading moved into the global route stage ahead
  of the route stage (run 31), are the candidates.
- The repair found no repeater to insert on the list nets over the slew
  limit. Those nets need buffers placed beside the partition pins, which
  the spine's density leaves little room for.
