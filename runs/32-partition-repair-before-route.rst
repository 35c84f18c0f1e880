Run 32: the partition's repairs moved ahead of the route, stopped
=================================================================

The partition's ECO stage, which destroyed every signal wire of the routed
database and routed again, had taken five to six hours and not finished in
runs 23 and 28. This run tried to do without it: the repairs that the routed
wires call for were moved into the global route stage, with margins for what
the route adds, and the route stage would then give the sign-off database.
Six tries (32a to 32f) from the clock tree database of run 17, at six or
eight threads beside the top's run 33. None reached a routed database, and
the global route stage went back to its form of run 17 (commit ``7872e8e``);
what the tries found led to run 34.

What the routed wires add
-------------------------

Run 17's routed database, extracted with the cells that share a net's name
renamed (see below), against the global route stage's own estimate at ss::

   path or pin                                   global route   routed
   rst_n -> u_gate_merge.u_cell/GATE             +0.419 ns      -0.136 ns
   step_metric[14] -> list_out[295] (21 levels)  +0.748 ns      -0.079 ns
   worst slew at a list input net                under 1.5 ns   1.70 ns

On the rst_n path, input1440 (buf_4) drives 248 fF against the 200 fF of the
estimate. On the data path the last net, from the nand2_1 ``_22919_``, went
from 49 fF with two loads to 91 fF with three, a diode of the route stage's
antenna round among them, and its slew from 0.79 to 1.46 ns. The list input
nets over the slew limit run 470 to 540 um from their port buffers with 9 to
21 antenna diodes each (``input822``, ``input818``, ``input823``, ...).

Names
-----

The route stage's own SPEF had read those nets wrong. The resizer names some
fan-out buffers like a net (``net1440_tree1992``), and the timer, reading the
SPEF, took such nets' nodes for the buffers' pins (``STA-1652``, over 1,000
warnings) and left the nets without wires: its report put the clock-gate
enables at +0.59 ns where sign-off read -0.101 ns. ``rename_clashing_cells``
(``flow/common/rename_cells.tcl``) gives such cells a suffix; 128 were renamed.

Tries
-----

::

   try  change in the global route stage                      result
   32a  setup margin 0.8 ns                                    383 endpoints, 346 buffers, 647 cells resized (+3.4%);
                                                               the antenna repair's fifth global route stopped on
                                                               congestion (GRT-0232, asking for 9% on met2 or met4)
   32b  margin 0.6 ns; clock-gate enables sized to 1.0 ns      5 endpoints, 4 buffers; input1440 buf_4 -> buf_6,
        (eco_size.tcl); last repair 30% inside the limits      enables +0.767 -> +2.188 ns; the second antenna repair
                                                               stopped on congestion (GRT-0232, asking for 6%)
   32c  as 32b, met2 and met4 adjustment 0.05 for 0.1          global route passed; detailed route 24,023 and
                                                               19,556 violations after iterations 0 and 1; stopped
   32d  as 32b, adjustment 0.1, antenna repairs allowed        global route passed, with 2.38 ns of slew at
        congestion, renaming in the route stage                input887's net; route 23,533 and 18,765; stopped
   32e  run 17's database; the route stage sizes the nine     23,431 and 18,121 violations after iterations 0
        cells of run 34's list in its own session, after its   and 1, the same course as run 17's route; stopped
        antenna rounds
   32f  run 17's stage, the nine cells sized at its end         global route passed (9 cells sized, 204 cells
                                                               free for legalization); stopped as the route began

The route of run 17 itself had come down from 23,431 violations to 0 in 21
iterations (1 h 35 min at eight threads), and its two antenna rounds took
two hours more. Every try's route followed that course, so none could give
a sign-off database with its antenna rounds in under three and a half
hours; each was stopped after its second iteration.

What follows
------------

The margins at global route cost routability near the pin edges, where the
list input buffers and their diodes fill the rows, and a route from scratch
takes three and a half hours with its antenna rounds. Run 34 keeps run 17's
route and sizes the nine cells on it, reading the route stage's DEF, which
the router takes up where it refused the saved database.
