Run 43: stronger list input buffers at placement (discarded)
============================================================

The partition's open electrical items (run 35c: 24 pins over the slew
limit, worst 2.047 ns, and three outputs over their capacitance limit) are
on three list input nets. Measured on run 35c's layout (``7_eco.def``) and
the route stage's (``6_final.def``), by summing each net's routed segments:

=========  =========================  ==============  ==============  ==============
net        driver, span pin to load   route stage     ECO stage       extracted (ss)
=========  =========================  ==============  ==============  ==============
net592     input592 buf_2, 356 um     372 um          1,280 um        260.5 fF
net724     input724 buf_2, 302 um     372 um          1,108 um        239.5 fF
net725     input725 buf_2, 322 um     343 um          851 um          190.6 fF
net587     input587 buf_2, 386 um     470 um          470 um          111.3 fF
=========  =========================  ==============  ==============  ==============

The three nets were routed again inside the ECO stage's detailed route:
none of their cells changed, but the router's repair of the 861 markers
that its first iteration met, in the band of list input buffers and diodes
along the south edge, took them up and put them back by a long way round
(0.59 to 0.79 fF per um of span, against about 0.25 for the other list
nets). Routing the six nets of the highest capacitance again on run 35c's layout, with
everything else held, gave 1,017, 347, 496, 766, 606 and 768 um: some
shorter, some longer, so a further reroute is no cure.

This run tried the other side: a ``buf_4`` (353 fF limit, against 199 fF
for a ``buf_2``) at every list input whose load lies far from its pin,
chosen at the placement stage, in a working copy of the flow (not
committed), from run 17's global placement at four threads:

- Over 250 um: 421 inputs took a ``buf_4``. The global route stopped on
  overflow (``GRT-0116``): four tracks in four cells at x 380 to 421 um, y
  14 to 55 um, in and just above the band.
- Over 300 um: 283 inputs took a ``buf_4``. The global route had no
  overflow (59.67% used, run 17: 58.70%), but the first antenna repair,
  after 1,806 diodes (run 17: 1,953), stopped its reroute with
  ``GRT-0232`` (routing congestion too high).

Both were stopped at the global route stage and discarded; run 35c stays
the partition's signed-off layout. The band along the pin edges has no
room for larger list input buffers as it stands. The fix must make room
there: a deeper or sparser edge keep-out, pins on a third edge, or a
larger core, each of which changes the partition's outline and the top's
floorplan, and needs a full rerun of both levels.
