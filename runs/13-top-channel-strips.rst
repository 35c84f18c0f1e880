Run 13: top with 520 x 420 um spine arms and a taller channel
==============================================================

Run 12 left 1,638 of overflow, led by three fence edges and the spine's
corner pins. This run widened each of them and ran the top from the floorplan
through global route at six threads, on run 08's partition views with the
antenna view of run 12.

Changes
-------

* Spine arms from 500 x 400 um to 520 x 420 um.
* Crossbar channel from 177 to 211 um, so that the crossbar fence, held at
  46%, is taller and its west edge has more horizontal tracks.
* South strip from 96 to 103 um and north strip from 142 to 161 um, the
  south arm 60 um taller in all.

The outline is 3,049.8 x 2,692.8 um (8.21 mm2), with a notch of 1,570.4 x
1,373.6 um and 6.06 mm2 inside the L. The cluster is 1,468.3 x 1,368.2 um.

Results
-------

=============================  =====================  ======  ===========
stage                          overflow met1/2/3/4/5  total   report sum
=============================  =====================  ======  ===========
run 12, global route stage     293/133/801/51/360     1,638   734
trial route at placement       70/21/605/8/341        1,045   148
global route stage             98/20/614/12/385       1,129   197
=============================  =====================  ======  ===========

The report sum adds the overflow of the report's congested cells, which the
router lists on the two-dimensional grid; the total also counts layer
assignment, which puts most of the rest on met3 and met5 while met1 stays
at 27% use. By region the report's 197 lie at the front end's west edge in
the north strip (74), in the spine at the west partitions' corner pins (60),
at the crossbar fence's west edge (57) and in the south strip (6).

.. image:: img/lvd_grt_congestion_13.png

The congestion map (red is full) still shows the spine centre and both arms
well used, the crossbar fence's west end and the front end under the notch
as the darkest logic, and the bank gaps. The notch and the macros show as
full since they have no routing capacity for the top's cells.

After the clock tree the functional mode read +0.20 ns of setup and +0.06 ns
of hold in the flow's view; the partition pins are clocked at 2.919 ns at ss
against a register mean of 5.190 ns, the view's 2.163 ns tree path apart.

Antenna repair
--------------

The global route stage's antenna repair found 3,405 violations, put in 4,080
jumpers and 7,091 diodes, and then rerouted 3,660 nets. That reroute ran on
one thread for an hour, 23 passes, since without ``-allow_congestion`` the
router kept working at the overflow that the stage had accepted. It was
stopped; ``repair_antennas`` now takes ``-allow_congestion`` at both the
global route and the detailed route stages, and the global route stage was
run again from the same clock tree database. Its five repair rounds then
took about ten minutes (3,405, 1,145, 358, 429 and 348 violations found, the
last round leaving 217).
