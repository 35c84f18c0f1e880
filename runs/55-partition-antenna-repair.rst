Run 55: antenna repair at the partition's global and detailed routes, and the merged-GDS measure on KLayout
===========================================================================================================

The partition was built from its synthesis (``make lvd_acs-final``, twelve
threads for routing) on a new machine, with its global route stage
repairing antennas by diodes only (commit ``63be855``). A trial of the top's
global route on its views followed, at three threads, and the partition's
route stage then took one antenna round (commit ``d6c16ad``).

Partition: global and first detailed route
------------------------------------------

The global route stage's repairs found 384 violations on the global routes
and put in 388, 28, 4 and 1 diodes, which left none; after the slew repair's
long-net buffers the second repair found 36 and put in 36 and 2. The
netlist holds 459 diodes. The first route (``route_first``), stopped at
iteration 16 as in the flow, took 3 h 4 min (``elapsed time = 03:03:36``)
and its markers by iteration were::

   iteration      0       1       2       3      4      5      6      7      8
   run 55    25,820  18,922  19,167  10,182  6,135  4,613  3,786  3,033  2,396
   run 50    25,743  19,743  19,311  10,341  6,163  4,421  3,934  3,374  2,786

   iteration      9      10     11     12     13     14     15     16
   run 55     2,112  1,202    829    683    612    498    444    426
   run 50     2,413  1,601  1,150    978    781    756    689    593

``check_antennas`` on this route found 74 nets (75 pins) over a ratio,
against 73 in run 50. The worst are ``net3700`` into ``list_out[357]``'s
register at 1,254.94 on met3 against 400, ``candidate[200]`` at 1,169.91
and ``net2218`` at 1,132.28; 68 of the 74 are on met3 and 6 on met2, 70
reach one gate, and 47 of the pins are a register's ``D``. The global
route stage had left no net over a ratio, and with diodes in place of
jumpers there the count after the detailed route is the same as run 50's:
the detailed router's wires break these ratios.

.. image:: img/lvd_acs_route_55.png
   :width: 600

Merged-GDS measure on the partition
-----------------------------------

``scripts/antenna_gds.py`` (KLayout's antenna check, two threads) on the
GDS of this first route: 73 nets over their limit, 67 on met3 and 6 on met2,
worst 1,254.9 against 400, in 189 s and 0.67 GB. Every ratio that
``check_antennas`` reported has a KLayout net of the same ratio within 0.2,
and the other way round. On its drawn test layout the measure gives the
ratios reckoned by hand (``tests/cases/antenna``), and it failed three of
five runs there on a technology LEF with met1 0.36 um thick. Eight SRAM
macros in one GDS took 2 min 9 s at three threads, against 2 min 47 s for
one in the trial before: KLayout's deep mode checks a cell once for all its
placements.

Top: global route trial with diodes only
----------------------------------------

The top to its global route on the views of this first route (outside the
build, three threads). The first antenna repair with diodes only put in::

   iteration        1       2       3       4       5
   violations   2,911   1,271     731     492     372
   diodes      14,279   7,323   4,699   3,334   2,400

In run 53 the same repair with jumpers stood at 156 violations after its
fifth iteration, with 7,121 diodes in its first. One diode_2 lifts a net's
limit to about 2,770, and many of the top's nets need more, so the top's
repairs use jumpers again (commit ``086b027``). The trial then stopped in
the stage's next command with ``STA-0562`` (``repair_timing -cap_margin is
not a known keyword or flag``) at ``grt.tcl`` line 98, which is
``repair_timing -setup -hold -setup_margin 0.1 -hold_margin $hold_margin``
in that file; the same command, run alone on the trial's clock-tree
database, parsed and ran. The same stage with jumpers, as the
head's flow has it (commit ``086b027``, three threads), ran to its end in
1,232 s: 68 diodes at the 17 partition pins that the view lists, then
24,794 diodes and 7,357 jumpers in the two repairs, whose last iterations
stood at 140 and 39 violations. The clock balance read a gap of -0.014 ns
and added no delay cell; functional setup at ss read +0.99 ns on the global
routes and hold +0.10 ns, with 1 track of overflow. The new report on the
final global routes, after the clock balance and the slew passes, found 101
nets (105 pins) over a ratio, so those passes undo part of the repair.

Top: merged-GDS measure at global route
---------------------------------------

The trial's global-route database was written to DEF and streamed with the
standard cells, the SRAM and the partition GDS of the first route above, as
the top's GDS rule does: the top's cells, the four partition copies with
their own metal, the eight SRAMs and the power grid, but no top signal
wire. ``scripts/antenna_gds.py`` at four threads ran 489 s (1.1 GB) and
found 292 nets over their limit, each of the partition's 73 in each of
``u_acs0`` to ``u_acs3``, located there by the partition's DEF. The top's
routed wires will add to the run time; a top layout will tell how much.

Partition: antenna round in the route stage
-------------------------------------------

The route stage of the head's flow (``make lvd_acs-final`` at commit
``d6c16ad``, twelve threads) went on from the first route above. Its
``check_antennas`` found the 74 nets; ``antenna_eco`` put in 94 diodes with
every other cell locked, and the nets that gained one, 91, lost their wires
and got new guides. The router, started again to iteration 16, stood at::

   iteration        0      1      2      3      4      5      6      7      8
   markers      2,544  1,425  1,360  1,173  1,146  1,088  1,057  1,057  1,051

   iteration        9     10     11     12
   markers      1,051    790    574    533

From iteration 11 it stood below the first route at the same iterations
(829 and 683 there), and below run 50's end of 593. Its iterations took 5 to 12
minutes, and it was stopped during iteration 13 for the landing, so this
round has no routed database, no antenna count after it, no GDS and no
sign-off. The trial of run 54 (one thread, eight iterations) had stood at
1,009.

Not done
--------

No sign-off ran on this partition, and the top was not laid out on it. The
README's layout rows stay those of runs 52 and 54. A from-scratch build of
both levels and their sign-off, at the run times above and of runs 52 and
54, takes 10 h or more: 3 h 20 min for the partition to its first-route
views, over 2 h 15 min for its antenna round, 3.5 to 4.5 h for the top and
about an hour for sign-off.
