# Pontoon-LVD

Pontoon-LVD is a parallel list Viterbi decoder for the CCSDS rate-1/2, K=7
convolutional code, plain or punctured up to 7/8, for the telemetry receiver's
frame processor. It decodes terminated frames of 32 to 256 trellis steps at one
step every two cycles of an 80 MHz clock (40 Mb/s), keeps the three best paths
into every state, and returns the best path into state 0 whose CRC-16 passes.
The hardened top `lvd` in sky130hd holds the front end, eight
512 x 32 survivor SRAMs around their crossbar, the traceback, CRC, output and a
register ring node, and places four copies of one hardened partition
`lvd_acs`, each holding 16 of the 64 states.

![lvd_acs routed](runs/img/lvd_acs_eco_35c.png)

The partition `lvd_acs` after its ECO (run 35c): 474 um square, list-bus
pins on its own east and south edges, met4 straps, two scan chains.

![lvd routed](runs/img/lvd_route_42.png)

The routed top `lvd` (run 42): the four partition copies around the spine,
the eight banks in two rows with the crossbar fence between them, and the
front end and output logic in the strips beside the banks. 3.05 x 2.84 mm
bounding box; the router ended without a marker at its 14th iteration.

## Targets and results

Figures come from the runs named in each row. The partition's come from
run 35c: the route stage of run 17, unchanged, and the ECO stage of commit
`b7d9e95`, which reads the route's DEF, sizes ten listed cells, routes the
changed nets with guides for every net it opens, and takes no design repair
or antenna round. Its GDS was streamed again before run 40 (the same
layout, a new date in the file's header) and signed off again in a whole,
recorded run, with the same verdict. The top's come from run 42: the flow
of commit `1ea459b` (run 40's databases up to the clock tree, its global
route and route stages again), on run 35c's partition views, signed off in
a whole, recorded run, and the measurements across the levels on the two
sign-off runs' data. `make signoff` in a clean clone (run 41, commit
`60b1519`) rebuilt both levels and gave run 40's databases, verdicts and
figures; since run 42's change to the top's global route stage, the top
alone was built again in a clean clone (commit `cd29584`, the partition's
build copied in) and came out byte for byte as run 42, its GDS apart from
the header dates, but `make signoff` has not been run again whole. Nothing is signed off. The partition is open on slew
and capacitance at ss on three list input nets, every other check
passing. The top's run 42 is open on antennas and on the partition's
verdict, as `signoff/pending` lists; every other check passes.

| target | specification | measured | run |
| --- | --- | --- | --- |
| decoded throughput | at least 40 Mb/s | 40.00 Mb/s (bench `workload`) | 02, 15 |
| bench on RTL, and on the partition's netlists | all pass | 11 of 11 runs; partition gate-level 22 of 22 items | 02, 15 |
| coverage of lines and branches | 90% | top 100% and 99.6%, partition 100% and 100% | CI, 15 |
| mutants caught, top (all / control) | 85% / 70% | 27 of 30 / 19 of 20 | 02 |
| mutants caught, partition (all / control) | 85% / 70% | 29 of 30 / 14 of 20 with the partition's own bench (`tb/lvd_acs_tb.sv`); 27 of 30 / 13 of 20 with the top's bench alone | 30 |
| partition cells at first synthesis | nearest 16,000 over depths 2 to 4 | 14,986 at depth 3 | 01 |
| partition setup at ss, 5% OCV, 0.4 ns uncertainty | at least 0 | +0.1027 ns, step_metric[14] to list_out[295]; run 34d: +0.251 ns with 48 nets open; run 20: -0.1012 ns | 35c, 34d, 20 |
| partition hold at ff | at least 0 | +0.0786 ns; run 34d: -0.0787 ns (tt) on a net that its ECO left without a wire | 35c, 34d |
| partition slew and capacitance | within the limits | 24 pins over 1.5 ns at ss (worst 2.047 ns) and 3 over the capacitance limit (worst 266.1 fF against 198.7), on three list input nets; none at tt or ff (open); repeaters on the three nets in the ECO moved the misses to two other list input nets (run 38, discarded) | 35c, 38 |
| partition DRC, LVS, antennas, routing | clean | clean: no DRC marker, no open or short, no antenna violation, no routing item; run 34d: 48 open nets | 35c, 34d |
| partition static IR drop | 1.0% | 0.016% (VDD) and 0.018% (VSS) | 35c |
| partition utilization | 50% at the start | 49.4% at the floorplan, 61% routed | 06, 15 |
| partition port registers against their mean clock arrival | within 300 ps | 224 ps at ss | 08 |
| top global route | no overflow, none at the spine | none, with a buffer at each of 1,912 partition outputs and 140 SRAM outputs (runs 40 and 42, congestion maps in their records); repeaters every 300 um in their place overflowed the spine's west arm by 4,862 tracks (run 39a); run 33: one track | 42, 40, 39 |
| top detailed route | no violations | no marker at the router's 14th iteration (runs 40 and 42); sign-off routing, DRC and LVS pass; antenna 451 nets (open); an antenna round on the routed top restarted the router over the whole top (43,204 markers, 3,958 after seven iterations) and was stopped (run 42); run 40: antenna 466 | 42, 40 |
| top setup at ss and hold at ff | at least 0 | +0.931 ns and +0.0578 ns (sign-off with run 35c's partition views); run 40: +0.905 ns and +0.0598 ns; run 39c: +1.425 ns and -0.0016 ns | 42, 40, 39 |
| top slew, capacitance and clock slew | within the limits | no pin over its slew or capacitance limit (sign-off electrical passes); clock slew 128.89 ps at tt against 150 ps; port registers within 0.279 ns of their mean at ss against 0.5 ns; run 40: 22 pins over 1.0 ns at ss on two nets (worst 1.164 ns), 129.91 ps and 0.263 ns | 42, 40 |
| top registers against the partitions' own insertion delay | balanced | in flat timing, the top's 219 registers on partition paths reach their clock 245 ps before the partitions' registers at ss (4.010 against 4.255 ns) and 54 ps before at ff (open; run 40: 290 and 73 ps); the tree balances to the partition view's clock tree path (2.183 ns at ss), which leaves out the slew at the partition's clock pin. Run 37 read 717 ps by adding the partition's insertion measured alone, with a buf_4 at its clock port; flat, run 37 reads 233 ps | 42, 40, 37 |
| top logic regions' utilization | 46% at the start | 45.9 to 46.0% at the floorplan; routed 51.7% (crossbar), 53.6% (front end), 55.0% (output ring), banks' regions 44.9 to 65.9% (the same to a tenth in runs 40 and 42) | 42, 40 |
| top static IR drop | 2.0% | sign-off `ir` passes; 0.38% (VDD) and 0.40% (VSS) at the partition pins, 0.49% worst at `u_bank0`'s SRAM; with the partition's own 0.02%, 0.39% and 0.42% in all | 42 |
| partition clock pins' spread | within 100 ps | 8 ps at ss, 4 ps at ff (routed top, a leg per pin); run 40: 11 and 7 ps | 42, 40 |
| traceback read latency at the farthest bank | four cycles | four cycles at every bank; farthest `u_bank7`, 2,122 um; least address-flight slack +7.039 ns at `u_bank7` at ss (routed, extracted) | 42 |
| flat timing across both levels | at least 0 | func +0.103 ns at ss (inside the partition, as alone) and +0.058 ns at ff; worst crossing between partitions +5.459 ns setup at ss and +0.580 ns hold at ff; shift passes at ss and ff | 42 |
| scan shift through every chain | every bit | partition final netlist 1,384 bits in 2 chains; top routed netlist 7,676 bits in 12 chains | 35c, 42 |
| four-state reset simulation | no control output unknown | pass | CI |

## What is closed and what is open

Closed: the specification and interface description, the design review
table, the bit-exact model and its self-checks, the full-size RTL of both
levels at list depth 3 (frozen, see the specification's RTL freeze section),
the self-checking bench (all runs pass, 40 Mb/s sustained, 100% of lines),
the partition from synthesis to a routed, filled GDS with its views and a
recorded sign-off run (run 35c) in which every check but `electrical`
passes: setup, hold, routing, DRC, LVS, antennas, parasitics, the grid, IR,
the bench, gate-level simulation, equivalence, coverage, mutants and
clocks; the partition's own bench at its ports, with which its mutants pass
(runs 30 and 35c); the top from synthesis to GDS on the partition's final
views, routed without a marker, with a whole, recorded sign-off run (run
42, open as listed below) in which setup, hold, slew and capacitance,
routing, DRC, LVS, the clocks (tree, slew, port registers' skew), output
timing, the crossings, IR, the grid, power, the bench on both netlists,
gate-level simulation, equivalence, coverage and mutants pass; the four-state reset simulation,
the scan flush on both levels' final netlists, flat timing across both
levels in both modes, the traceback latency and the hierarchy figures on
the routed top (`make check-flat-timing`, `check-traceback`,
`check-hierarchy`); and `make signoff` in a clean clone (run 41), which
rebuilt both levels to GDS in 4 h 32 min, wrote the route and ECO outputs
of runs 17 and 35c and the databases and route of run 40 byte for byte,
and ended with both sign-off verdicts OPEN, as above, and every own check
passing.

Open, with figures in `signoff/pending` and the runs:

- the partition (run 35c), on `electrical` alone: slew at ss, 24 pins over
  1.5 ns (worst 2.047 ns), and capacitance at ss, three pins (worst 266.1
  fF against 198.7), on the nets of three list input buffers in the band
  of input buffers and antenna diodes along the pin edges. Sizing them in
  the ECO (run 35d), a repeater halfway along each (run 38), or design
  repair and antenna rounds there (runs 35 and 35b) routed nets in that
  band again and made them or others grow. The three nets are 2.5 to 3.4
  times as long after the ECO as after the route stage, lengthened by the
  ECO's own detailed route, and a buf_4 at each list input far from its
  load overflowed the band at the global route (run 43); room in the band,
  from the floorplan, is the next step;
- the top (run 42), on antennas (451 nets, 283 on met3, 209 at partition
  pins and 12 at SRAM pins) and on `levels`, which waits for the
  partition's PASS. More iterations of the global route stage's antenna
  repair changed little (run 40: 466 nets), since the nets over the limit
  are those whose detailed wires differ from their global routes, and an
  antenna round on the routed top made the router start again over the
  whole top, since every net keeps its guides there, and was stopped twice
  (run 42). Routing only the repaired nets on the route's DEF, with a
  diode at each of the 498 pins and every other wire held, stood at 7,488
  markers, mostly shorts against held wires (run 44). The nets must be
  protected before the detailed route, or the round must let the router
  move the wires around them.
  The trial ECO stage on the top's routed DEF (`make lvd-eco`, run 36)
  stays outside the sign-off chain; its edits now stand in the placement
  stage (run 39);
- the top's registers on partition paths reach their clock 245 ps before
  the partitions' registers at ss and 54 ps at ff in flat timing (run 42),
  since the tree balances to the partition view's clock tree path, written
  with no slew at the partition's clock pin; setup and hold pass in flat
  timing across both levels;
- the floorplan check (`make lvd-check`) fails its bounding box, notch and
  spine arm items against the plan's outline, since the arms and channel
  grew to route (runs 10 to 19);
- the die outline for locking as `die_area_um2`: the flow builds a bounding
  box of 3,049.8 x 2,842.4 um (8.67 mm2), 6.35 mm2 inside the L (runs 19
  to 42), routed without a marker in runs 33, 39c, 40 and 42.

## Using the repository

The tools are those of the `chip` machine image: OpenROAD with
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus, KLayout,
Magic and Netgen, Python 3, and the sign-off command `signoff`, which judges
every result and is the project's sign-off. The PDK is sky130A in
`$PDK_ROOT`.

| command | what it does |
| --- | --- |
| `make test` | the landing checks (CI runs `.ci/run`, which calls it) |
| `make signoff` | both levels to GDS, `signoff run` on the partition and then the top, and the own checks |
| `make handoff` | GDS, netlists, SPEF, SDC, and the partition's LEF and Liberty in `build/handoff` |
| `make lvd_acs-final` | the partition to GDS and views |
| `make lvd-grt`, `make lvd-final` | the top through its global route, and to GDS |
| `make lvd-eco` | the top's trial ECO on its routed DEF, outside the sign-off chain (run 36) |
| `make check-reset` | the four-state reset simulation in Icarus |
| `make check-white-box` | the top's bench on the RTL with its checks inside the design, in Verilator |
| `make check-scan-lvd_acs`, `check-scan-lvd` | the scan flush through every chain of a final netlist |
| `make check-flat-timing`, `check-traceback`, `check-hierarchy` | flat timing across both levels, the traceback read at every bank, utilization, clock pins and IR split |
| `make model`, `make cases` | the model's self-checks, and `tests/cases/` from the model |

`make test` runs the model checks, the vector regeneration check, the
four-state reset simulation, the bench with its checks inside the design,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition flow through global placement with its floorplan and scan check,
`signoff run --early` at both levels, and prints `ci: N passed, M failed`.

The own checks cover only what `signoff` does not: the scan flush, the
four-state reset, flat timing across the hierarchy, the traceback latency and
the hierarchy's own targets. Each was seen to fail on a bad input (run 10).

The bench's checks on the held data of the clock crossings read registers
inside the design, so they are built only with `WHITE_BOX` and run on the RTL
alone (`make check-white-box`). Sign-off keeps the bench at the design's
ports, since it also runs it on the flat netlists.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface description, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, and the benches of the reset and scan checks |
| `model/` | the reference model, its checks and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings, our own OpenROAD stages by level, make rules of the checks |
| `designs/`, `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | the project's own checks, and reports of the layout (`fence_strays.py`) |
| `runs/` | the table of runs, run records, layout pictures, `signoff.csv` |
