Run 51: the partition's head flow laid out from run 50's first route
=====================================================================

The partition's route stage was run on the database of run 50b's first
route (593 markers after the router's iteration 16). That database was
written by the single route stage of commit ``8d9e385``, whose commands up
to ``write_db`` are those of ``flow/lvd_acs/route_first.tcl``; it was
adopted into the two-stage build of commit ``ca47dea`` by copying its marker
report to ``route_first_drc.rpt`` and writing the ``route_first`` stamp of
its inputs with ``flow/common/stamp.py``, in place of routing the same
global route again for two hours. A clean ``make lvd_acs-final`` routes it
again; run 50 showed that the first route repeats exactly at twelve
threads.

ECO round (run 51a)
-------------------

Run 50b's stage had gone on into its first ECO round on the routed
database, and its incremental global route stopped with GRT-0232 (routing
congestion too high). With no net changed, the global router on the routed
database reported 5,920 free met1 and 6,456 free met2 track segments, since
it counts the detailed wires as used. Commit ``1149d6f`` lets that
incremental route allow congestion. The round then moved 133 of the 170
cells at the markers (at most 44.1 um), destroyed the wires of 1,402 nets,
and routed them in under a minute of global routing. The detailed router
then stood at::

   iteration   0..4     9,809  6,009  5,209  4,763  4,136

at four to five minutes an iteration, against 593 before the round. It was
stopped. Commit ``ad4dc37`` turns the ECO rounds and the antenna rounds off
(``eco_rounds 0``, ``antenna_rounds 0``), so the route stage goes from the
first route to fill and the final database.

Route stage, GDS and views (run 51b)
------------------------------------

The stage took about two minutes, renamed 128 cells that shared a net's
name, and kept the first route's 593 markers. The flow's own report on the
extracted wires::

   ss  setup worst slack -0.221
   ff  hold  worst slack 0.092
   rst_n -> u_gate_merge.u_cell/GATE   -0.221 (10 cells)
   rst_n -> u_gate_add.u_cell/GATE     -0.184
   step_metric[3] -> list_out[337]     -0.141 (30 cells)
   Design area 133723 um^2 62% utilization.

The GDS and the three timing views followed (each corner in a session of
its own).

.. image:: img/lvd_acs_route_51.png
   :width: 600

A ``signoff run`` of the partition on this layout at commit ``ad4dc37``
(``build/signoff-preview``, not recorded) gave FAIL on routing (156 met1
and 46 met2 spacing, 290 met1 and 63 met2 shorts, 2 met3 spacing; 161
shorts between nets), DRC (129 ``m1.2``, 31 ``m2.2``, 3 ``m1.7``, 2
``m2.1``, 1 ``m3.2``), LVS (38 shorts), antenna (73 nets, worst ratio
743.44 against 400 on met3), setup at ss (-0.185 ns from ``rst_n`` to
``u_gate_merge.u_cell/GATE``, 3 of 2,730 endpoints) and the record of power
and setup; hold at ff +0.082 ns; no pin over a slew or capacitance limit,
so the two electrical pending rows of run 35c no longer apply. The
recorded ``make signoff`` of run 52 judges the same layout.
