Run 15: partition sign-off again, with a record
===============================================

The ECO of run 14 gave no database, so the partition's database stays the
one of run 08 (the ECO stage of commit ``2ebe884``). This run signed it off
again with ``signoff 1.6d``, at six jobs, with ``--record``::

   signoff run signoff/lvd_acs.toml -j 6 --out build/signoff/lvd_acs --record

The verdict, with the failing items' detail left out (they are those of
run 08 and stand in ``signoff/pending``)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 4 s
   PASS  design       14 of 14 items passed, 4 s
   N/A   macros       the layout holds no macro
   PASS  structure    7 of 7 items passed, 14 s
   PASS  equiv        5 of 5 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 39 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  lvs          9 of 9 items passed, 172 s
   PASS  routing      6 of 6 items passed, 187 s
   PASS  grid         7 of 7 items passed, 189 s
   PASS  drc          3 of 3 items passed, 237 s
   PASS  bench        14 of 14 items passed, 237 s
   PASS  parasitics   3 of 3 items passed, 256 s
   PASS  corners      12 of 12 items passed, 256 s
   OPEN  slack        41 of 42 items passed, 257 s
   OPEN  electrical   5 of 13 items passed, 257 s
   PASS  rtl          5 of 5 items passed, 257 s
   PASS  crossings    2 of 2 items passed, 261 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  exceptions   3 of 3 items passed, 334 s
   PASS  clocks       10 of 10 items passed, 334 s
   PASS  constrained  19 of 19 items passed, 334 s
   PASS  sdc          20 of 20 items passed, 337 s
   PASS  power        3 of 3 items passed, 344 s
   PASS  gatesim      22 of 22 items passed, 344 s
   PASS  ir           2 of 2 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 451 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   figures: bench_decoded_mbps=40 synth_cells=14986 die_area_um2=2.2424e+05 core_area_um2=2.1398e+05 cell_area_um2=1.2742e+05 wire_length_um=7.4153e+05 power_mw=9.0599 period_ns=12.5 setup_slack_ns=-0.073574 hold_slack_ns=0.096215 timed_endpoints=9152 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL lvd_acs (not signed off): 25 passed; failed: record; open: slack, electrical; not applicable: frozen, macros, rebuilt, levels, goals, faults
   rc=1

What changed from run 08
------------------------

* ``runs/signoff.csv`` now holds the partition's 13 recorded figures. The
  record check failed here only because the pending row that waited for
  them was still listed; the row is removed.
* The mutants' control draw caught 18 of 20 (90%, at least 70%), with eight
  mutants set aside by the rule for RAM idle pins and scan mode and five
  proved equivalent. Under the same rule the draw had read 13 to 18 of 20 on
  the same files, which the pending row put down to the set-aside rule
  finishing in some runs and not in others; the command now reports that
  nothing fails under that row, so the row is removed. All mutants: 27 of
  30.
* Slack, slew and capacitance are unchanged, as the database is: -0.074 ns
  of setup at ss on the two clock-gate enables from ``rst_n``, 2,095 pins
  over the slew limit at ss and 24 at tt, 179 over the capacitance limit at
  ss and 2 at tt. Hold is +0.096 ns at ff.
