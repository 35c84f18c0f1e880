Run 44: an antenna round on the routed top's DEF (trial, discarded)
===================================================================

Run 42's two antenna rounds in the route stage made the router start again
over the whole top. This trial looked for the cause and tried a round that
routes only the nets it repairs. The script is not part of the flow; it
ran on run 42's route (``6_final.def``) at six threads.

Cause
-----

On run 42's database before its round (``route_before_antennas.odb``),
``repair_antennas -iterations 1 -ratio_margin 10`` put in 1,451 diodes,
moved no placed cell, and destroyed the wires of 491 of the 19,795 nets
(those over 90% of a ratio); 19,238 kept their wires. The router's restart
at 43,204 markers is therefore not from moved cells: in the route stage
every net keeps the global route's guides, and the detailed router routes
every net that has guides again, as the ECO stages found for the DEF
(``flow/common/eco_detail_route.tcl``).

Trial
-----

The route was read from its DEF, where no net has guides. The tool's
repair cannot run there: ``repair_antennas`` stopped with signal 11 in
``odb::dbGuideItr::getObject`` (from ``ant::WireBuilder::dbNetIsLocal``),
with and without a global route first. The trial therefore read the
sign-off check's report (451 nets, 498 gate pins over a ratio), put one
``diode_2`` at each of the 498 pins with every other cell locked during
legalization, destroyed the wires of the 451 nets, and routed them with
``eco_detail_route`` (guides for the open nets only):

====================  =================================================
iteration             router markers
====================  =================================================
0 to 4                18,610, 8,324, 7,886, 7,523, 7,493
5 to 20               7,487 down to 7,479, then 7,488
====================  =================================================

Of the last markers, 6,710 were shorts between nets on every layer (met1
1,990, met2 2,609, met3 1,094, met4 832, met5 185), 6,700 of them between
a rerouted net and a kept wire: with every other wire held, the 451 long
nets found no free path in the arms and channels they cross. The trial
was stopped after the router's iteration 20, and nothing of it is kept.

What it shows: a post-route antenna round at the top costs either a whole
new route (runs 27 and 42) or room that the held wires do not leave (this
trial). The nets over a ratio must be protected before the detailed route,
where the global route's estimate misses them (run 42: ten iterations at
the global route changed 466 nets to 451), or the round must let the
router move the wires around the repaired nets.
