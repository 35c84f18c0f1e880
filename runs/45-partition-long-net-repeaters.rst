Run 45: the partition rebuilt with repeaters on its long nets
==============================================================

The partition's open items of run 35c (24 pins over the slew limit and three
over the capacitance limit at ss) sat on three list input nets that the
ECO's own reroute had lengthened in the band of port buffers and antenna
diodes along the pin edges (run 43). That band was full because the route
needed diodes: run 17's global route found 636 antenna violations and put in
1,953 diodes, and each antenna round of its detailed route was a full rerun
of the router.

Cause
-----

The partition has pins on two edges only, since its east and south edges
face the spine in every placement, so a state's logic can lie up to about
470 um from its list pins. Run 35c's list input nets ran 300 to 500 um from
their port buffer to a single candidate register. On sky130 a met3 wire
joined to its driver's diffusion may reach about 270 um into a flip-flop's
D pin before it breaks the antenna ratio, and about 40 um where the router
takes the net up to met4 in between, which cuts the driver off at the met3
step. Long unbuffered nets were therefore the source of the diodes, the
detours around them and the slew misses.

Fix
---

``repair_design -max_wire_length`` at placement, after the clock tree and
on the global routes puts a repeater on every net longer than 200 um
(``max_wire_length`` in ``flow/lvd_acs/settings.tcl``), so no long net
reaches the router unbuffered. The clock gates are free while it runs, since
their enables became long nets once the gates moved to their registers'
centre (``RSZ-3006`` otherwise). The ECO stage, whose cell list belonged to
run 17's route, is gone: the route stage renames the cells that share a
net's name and gives the sign-off database.

A diode at every partition input beside its port buffer was tried first, so
that the abstract would state diffusion at each input pin for the top's
check. It crowded the band: the placement stage's congestion measure (every
layer at 0.2) came out as follows, and the global route stopped on overflow
(``GRT-0116``) with both changes in::

   placement congestion measure           overflow   within 124 um of the south edge
   run 17's placement (run 35c)                  5     -
   repeaters only                               15    15
   diodes only                                 101   101
   repeaters and diodes                        149   149

The diodes were dropped, and the top protects the nets into the partition's
pins itself.

Global route
------------

From run 17's global placement, at four threads (eight for routing)::

   [INFO RSZ-0037] Found 895 long wires.
   [INFO RSZ-0038] Inserted 1081 buffers in 895 nets.
   ...
   [INFO GRT-0012] Found 18 antenna violations.
   [INFO GRT-0015] Inserted 13 diodes.

=============================  ===============  ===============
global route                   run 17           run 45
=============================  ===============  ===============
overflow                       0                0
usage                          58.70%           59.80%
antenna violations found       636              18
diodes inserted                1,953            13
setup at ss (flow estimate)    +0.281 ns        +0.044 ns
hold at ff                     +0.076 ns        +0.084 ns
slew, capacitance violators    none             none
=============================  ===============  ===============

The worst setup path on the global routes is ``dec_data[30]``'s register to
its port, through three 200 um repeaters, inside the 2.4 ns that the
partition keeps of the output budget.

Detailed route
--------------

The route stage's first detailed route, at eight threads, came down from
26,263 markers slowly (422 at iteration 20, 176 at iteration 25), and a
second detailed route had started when the build machine was replaced, so
the run has no routed database. Run 47 built the same flow again from the
synthesized netlist on the new machine, with the routing stages at twelve
threads.
