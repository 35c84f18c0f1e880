Run 47: the partition's head flow from synthesis, stopped in detailed route
===========================================================================

The partition was built from its synthesized netlist with the flow of run
45 (a repeater on every net over 200 um from placement on), at four threads
with the routing stages at twelve, on the replacement build machine.

Global route
------------

::

   Total           165324         99096           59.94%             0 /  0 /  0
   [INFO GRT-0012] Found 402 antenna violations.
   [INFO GRT-0015] Inserted 273 diodes.
   [INFO GRT-0015] Inserted 9 diodes.
   [INFO GRT-0015] Inserted 18 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

=============================  ===============
global route                   run 47
=============================  ===============
overflow                       0
usage                          59.94%
setup at ss (flow estimate)    +0.114 ns
hold at ff                     +0.104 ns
antenna violations at the end  0
=============================  ===============

The worst setup path runs from ``step_metric[4]`` through 30 cells to a
list register.

Detailed route
--------------

The router's markers after each iteration::

   iteration   0..5    -, 20,858, 19,739, 10,887, 6,980, 4,640
   iteration   6..10   3,721, 3,169, 2,618, 2,193, 1,552

An iteration took 10 to 15 minutes on that machine, with only two to five
of the twelve threads busy in the later ones: their slowest workers sat in
a few 25 um tiles of small gates, clock buffers and repeaters at 60 to 80%
local cell density, and the markers were mostly met1 shorts and spacing.
The machine was replaced during iteration 11 (about 1,300 markers), so the
run has no routed database. Run 49 builds the same flow again.
