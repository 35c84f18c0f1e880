Run 12: top with wider spine arms and the partition's antenna view
===================================================================

Run 10's global route overflowed by 2,967 on the routed partition's views.
This run read the congestion report cell by cell, widened the spine and
lowered the layer adjustments, gave the top an antenna view of the
partition, and ran from the floorplan through global route at six threads on
run 08's partition views. Its global route stage was stopped during antenna
repair, once the overflow figures were in.

Diagnosis
---------

Binned by position, run 10's overflow (1,557 in the report's cells) sat
along the spine. Horizontal overflow piled up at x 440 to 480 um, the line
where the west partitions' east pin edges meet the spine centre, and vertical
overflow along y 1,680 to 1,720 um and 2,000 to 2,050 um, the two cuts
between the centre and the vertical arm. 687 of it lay in cells of zero
capacity up to 80 um inside the partitions, where the router had pushed wires
through the partition corner for want of room outside::

   Horizontal 0 6 6 469.2000 2063.1000 476.1000 2070.0000 net:list\[158\] ...
   Horizontal 0 5 5 462.3000 1676.7000 469.2000 1683.6000 net:dec_data\[119\] ...

The pins are spread evenly along the edges (about 59 per 50 um on the east
edge, 92 on the south edge), so the cause is the arms' width, not a pin
cluster. Counting the buses: list 1 runs from P1 to P0 and P2 and list 2 from
P2 to P1 and P3, both through the centre, and list 0 runs from P0's south
edge to its own and P2's east edges, so about 960 wires cross x = 479 um in
the horizontal arm, against about 1,070 horizontal tracks in 340 um at the
run 10 adjustments (met1 0.25, met3 0.1). The vertical arm's south cut
carries about 1,000 against about 1,300.

The top's antenna repair also had no view of the partition's pins: the
abstract that OpenROAD writes states no gate or diffusion area, so nets into
the partitions were not judged at all.

Changes
-------

* Spine arms from 430 x 340 um to 500 x 400 um, near the architecture's
  510 x 400 um; south strip from 76 to 96 um, with the south arm 20 um taller
  so that the north strip keeps its height.
* Layer adjustments from 0.25, 0.2, 0.1, 0.1, 0 to 0.15, 0.15, 0.05, 0.05, 0
  on met1 to met5, since the arms hold few cells.
* ``scripts/antenna_view.py`` writes a run-time copy of the partition's
  abstract with each input pin's gate area and each pin's diffusion area,
  summed from the partition's final netlist and the cells' LEF (889 inputs,
  483 outputs, 16 inputs with diodes; ``test_mode`` named as unread). It fails
  on an input that reaches no gate: with one buffer input cut from
  ``list_hi[3]`` it stopped with "1 pins without antenna values".
  The top's flow and its sign-off configuration read that copy, and the
  SRAM's copy with its gate areas.

Results
-------

The outline became 3,049.8 x 2,613.9 um with a notch of 1,590.7 x 1,354.6 um
(5.82 mm2 inside the L).

===============================  ========================  ======
stage                            overflow met1/2/3/4/5     total
===============================  ========================  ======
run 10, global route stage       519/525/1,102/415/406     2,967
trial route at placement         223/99/714/39/305         1,380
global route stage               293/133/801/51/360        1,638
===============================  ========================  ======

The spine's share fell from about 1,500 to about 200, left at the west
partitions' corner pins and the centre's south cut. Three other places now
led: the west edge of the crossbar channel's fence (about 300, horizontal,
at x 1,076 to 1,111 um, where its cells meet the wires from the west banks
and the spine's foot), the output and ring fence in the south strip (about
120) and the front end in the north strip (about 90).

After the clock tree the functional mode read -0.04 ns of setup (two
tracer and output registers) and +0.07 ns of hold, in the flow's view.
Antenna repair on the overflowed route found 3,288 violations, put in 3,839
jumpers and 7,080 diodes, and was stopped while it rerouted. Run 13 takes
the next floorplan from these figures.
