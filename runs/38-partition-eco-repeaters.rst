Run 38: repeaters halfway along three list input nets of the partition
======================================================================

Run 35c left the partition open on ``electrical`` alone: 24 pins over the
1.5 ns slew limit at ss and three outputs over their capacitance limit, all
on the nets of ``input592``, ``input724`` and ``input725``. Each is a
``buf_2`` at the south pin edge with one register, ``candidate[547]``,
``[666]`` or ``[667]``, 215 to 225 um up and 80 to 140 um across, and four
to nine antenna diodes beside that register. Sizing the three buffers
(run 35d) had rerouted their neighbours in the crowded band at the pin
edge. This run left the buffers in place and put a ``buf_4`` halfway along
each net, driving the register and its diodes, with a ``diode_2`` beside the
repeater's input, so that only the three nets themselves would leave the
band. It ran the ECO stage of commit ``e07540e`` with that addition
(kept out of the repository, see below) on run 17's route, at eight
threads.

The stage's log::

   eco: input592 drives a repeater at 211.278 120.496 for 5 pins
   eco: input724 drives a repeater at 123.241 129.2 for 6 pins
   eco: input725 drives a repeater at 123.487 126.344 for 10 pins
   eco_legalize: 16 new or resized cells, 318 cells free
   eco_changed_nets: 48 new or changed cells on 77 nets
   eco: 74 wires destroyed
   ... 20 router iterations: 942, 222, 187, 77, 21, 8 ... 4 markers
   eco_detail_route: round 1, 48 wires destroyed on 48 nets (0 open)
   eco_detail_route: round 2, 48 wires destroyed on 48 nets (0 open)
   ... 3 markers left: two met1 shorts and one met1 spacing

Figures from the stage's own extraction (``eco_timing.rpt``), against run
35c's stage:

==========================  ==================================  ==========================
item                        run 35c                             run 38
==========================  ==================================  ==========================
setup at ss                 +0.103 ns                           -0.006 ns (``rst_n`` to the
                                                                add gate's enable)
hold at ff                  +0.077 ns                           +0.076 ns
slew over the limit at ss   ``input592``'s net, 2.05 ns         ``input673``'s and
                            (sign-off)                          ``input1366``'s nets, 2.28 and
                                                                2.25 ns; ``input592``'s first
                                                                half, 1.79 ns
capacitance over the limit  ``input592/X`` 266.1 fF, two more   ``input673/X`` and
                            (sign-off)                          ``input1366/X`` 0.12 pF for
                                                                0.08; ``input592/X`` 0.23 pF
                                                                for 0.20
antenna                     none                                two nets (``net2259`` and
                                                                ``scan_en_buffered1926``, met3)
router markers              1                                   3
==========================  ==================================  ==========================

Diagnosis
---------

``input592``'s net from the pin edge to the repeater, about 250 um from
pin to repeater in a straight line, still carried 0.23 pF: the new route
left the band by as long a way round as the old one had. The two marker
rounds each destroyed and routed 48 nets near the markers, among them the
nets of ``input673`` and ``input1366`` (both ``buf_1``), which came back
at 0.12 pF against their 0.08 pF. As in runs 35 to 35d, a net that the ECO
routes again in the band of list input buffers and diodes along the pin
edges grows, and so do the nets that the marker rounds take up.

Result
------

The run was discarded and the addition left out of ``flow/lvd_acs/eco.tcl``.
The ECO stage of the repository then ran again on the same route: its DEF
and netlist came out byte for byte as run 35c's, which stays the
partition's database. The three nets need room in the pin-edge band, from
the floorplan or the route stage, not another ECO round.
