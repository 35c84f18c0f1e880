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

![lvd_acs routed](runs/img/lvd_acs_route_20.png)

The routed partition `lvd_acs` (run 20): 474 um square, list-bus pins on its
own east and south edges, met4 straps, two scan chains.

![lvd routed](runs/img/lvd_route_18.png)

The top `lvd` after the router's fifth iteration (run 18): the four
partition copies around the spine, the eight banks in two rows with the
crossbar fence between them, and the front end and output logic in the
strips beside the banks. 3.05 x 2.69 mm bounding box; the route is not yet
clean.

## Targets and results

Figures come from the runs named in each row. The partition's come from its
run 20 (the ECO stage of commit `400d6bd` on run 17's routed database),
with a recorded sign-off run. The top's come from run 18 (flow of commit
`aa6afa0`, crossings entries of commit `38a58ad`), routed to the router's
fifth iteration on run 08's partition views, with its first whole sign-off
run and the measurements across the levels on both levels' sign-off data.
Run 19 (flow of commit `c916e7f`) gives the top's newer global route and
the router's progress to iteration 11; its route was stopped in iteration
12, so it has no GDS or sign-off run. Nothing is signed off. The
partition's sign-off run is open on slack and the electrical limits, and
fails on its mutant control draw; the top's fails on its unfinished route
and on timing, as `signoff/pending` lists.

| target | specification | measured | run |
| --- | --- | --- | --- |
| decoded throughput | at least 40 Mb/s | 40.00 Mb/s (bench `workload`) | 02, 15 |
| bench on RTL, and on the partition's netlists | all pass | 11 of 11 runs; partition gate-level 22 of 22 items | 02, 15 |
| coverage of lines and branches | 90% | top 100% and 99.6%, partition 100% and 100% | CI, 15 |
| mutants caught, top (all / control) | 85% / 70% | 27 of 30 / 19 of 20 | 02 |
| mutants caught, partition (all / control) | 85% / 70% | 27 of 30 / 18 of 20; control 13 of 20 in run 20 on the same RTL (the draw varies, see `signoff/pending`) | 15, 20 |
| partition cells at first synthesis | nearest 16,000 over depths 2 to 4 | 14,986 at depth 3 | 01 |
| partition setup at ss, 5% OCV, 0.4 ns uncertainty | at least 0 | -0.1012 ns on 2 endpoints (clock-gate enables from `rst_n`; open) | 20 |
| partition hold at ff | at least 0 | +0.082 ns | 20 |
| partition slew and capacitance | within the limits | 23 pins over 1.5 ns (worst 1.631 ns, at antenna diodes) and 1 over the capacitance limit at ss (open); run 15 read 2,095 and 179 | 20 |
| partition DRC, LVS, antennas, routing | clean | 0 DRC, LVS clean, no antenna violation, sign-off routing check clean; the router's own report keeps one met1 short against a VSS rail | 20 |
| partition static IR drop | 1.0% | sign-off `ir` passes (0.017% in run 15) | 15, 20 |
| partition utilization | 50% at the start | 49.4% at the floorplan, 61% routed | 06, 15 |
| partition port registers against their mean clock arrival | within 300 ps | 224 ps at ss | 08 |
| top global route | no overflow, none at the spine | 490 over in 326 cells of one or two tracks, about 150 of them at the partitions' corner pins around the spine's centre (open); run 18: 1,186 over | 19 |
| top detailed route | no violations | 1,634 markers after iteration 11, route stopped in iteration 12 (run 19, no database); run 18's routed database: 6,063 markers, sign-off routing 5,660 items, DRC 832, LVS 135 shorts, antenna 820 nets (open) | 18, 19 |
| top setup at ss and hold at ff | at least 0 | -4.308 ns (output byte index to `m_axis_tdata`, 17 endpoints) and -0.00005 ns (one endpoint), sign-off on the routed top; +0.44 ns and +0.06 ns after the clock tree (open) | 18 |
| top registers against the partitions' own insertion delay | balanced | the top's registers on partition paths 301 ps ahead of the partitions' registers at ss, 115 ps at ff (routed) | 18 |
| top logic regions' utilization | 46% at the start | 45.9 to 46.0% at the floorplan; 50.4% (crossbar), 51.1% (front end), 54.0% (output ring) placed | 13, 18 |
| top static IR drop | 2.0% | sign-off `ir` passes; 0.31% (VDD) and 0.36% (VSS) at the partition pins, 0.55% worst at `u_bank0`'s SRAM | 18 |
| partition clock pins' spread | within 100 ps | 52 ps at ss, 25 ps at ff (routed top) | 18 |
| traceback read latency at the farthest bank | four cycles | four cycles at every bank; farthest `u_bank7`, 2,171 um, +5.131 ns on the address flight at ss (routed, extracted) | 18 |
| flat timing across both levels | at least 0 | func -4.308 ns at ss (the top's own output path), worst crossing between partitions +3.916 ns setup and +0.528 ns hold at ff; shift -1.519 ns (open) | 18 |
| scan shift through every chain | every bit | partition final netlist 1,384 bits; top routed netlist 7,676 bits in 12 chains | 08, 18 |
| four-state reset simulation | no control output unknown | pass | CI |

## What is closed and what is open

Closed: the specification and interface description, the design review
table, the bit-exact model and its self-checks, the full-size RTL of both
levels at list depth 3 (frozen, see the specification's RTL freeze section),
the self-checking bench (all runs pass, 40 Mb/s sustained, 100% of lines),
the partition from synthesis to a routed, filled GDS with its views and a
recorded sign-off run (run 20, open as listed below), the top's first pass to GDS with a whole, recorded
sign-off run (run 18, failing as listed below), the four-state reset
simulation, the scan flush on both levels' final netlists, the traceback
latency and the hierarchy figures on the routed top, and the project's own
checks of the hierarchy (`make check-flat-timing`, `check-traceback`,
`check-hierarchy`).

Open, with figures in `signoff/pending` and the runs:

- the partition's sign-off misses (run 20): setup -0.1012 ns at ss on the
  clock-gate enables from `rst_n`, 23 pins over the slew limit (worst 1.631
  ns at antenna diodes) and one over the capacitance limit. Its ECO repairs
  on the routed wires and then routes every signal net again, which changed
  the reset net's routes after the repair, and its two antenna rounds added
  102 diodes after the slew repair. The mutant control draw read 13 of 20
  (70% needed) on the RTL that read 18 in run 15; it varies between runs on
  the same files;
- the top (run 18): its route stops at the router's iteration 5 and leaves
  6,063 markers, most in the spine's west arm beside P0's and P2's corner
  pins and at the crossbar fence's west end, and its global route still
  overflows by 1,186. Its first whole sign-off run fails routing, DRC, LVS
  and antenna on that unfinished route, slack on the output path from the
  byte index (-4.308 ns at ss, with no repair yet on routed wires) and on
  the ring reset's recovery in shift mode (-1.519 ns), the clock slew at tt
  (153.8 ps on four pins), the electrical limits on the long nets with
  antenna diodes, and levels, since the partition is not yet signed off.
  Every item is in `signoff/pending` with its figure;
- flat timing across the levels, measured on both levels' extracted data,
  fails on the top's own output path (-4.308 ns); its worst crossing between
  partitions has +3.916 ns of setup and +0.528 ns of hold (run 18);
- the top's run 19: the spine's arms and the channel are taller, and the
  global route stage repairs slew and timing after its antenna diodes. Its
  global route overflows by 490 (run 18: 1,186), and its detailed route fell
  to 1,634 markers by iteration 11. It was stopped in iteration 12, so it
  has no routed database, GDS or sign-off run; its late iterations take 15
  to 50 minutes each;
- the floorplan check (`make lvd-check`) fails its bounding box, notch and
  spine arm items against the plan's outline, since the arms and channel
  grew to route (runs 10 to 19);
- the die outline for locking as `die_area_um2`: the flow now builds a
  bounding box of 3,049.8 x 2,842.4 um (8.67 mm2), 6.35 mm2 inside the L
  (run 19's floorplan), not yet proven by a clean detailed route. The
  routed top of run 18 has 3,049.8 x 2,692.8 um (8.21 mm2).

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
| `make check-reset` | the four-state reset simulation in Icarus |
| `make check-scan-lvd_acs`, `check-scan-lvd` | the scan flush through every chain of a final netlist |
| `make check-flat-timing`, `check-traceback`, `check-hierarchy` | flat timing across both levels, the traceback read at every bank, utilization, clock pins and IR split |
| `make model`, `make cases` | the model's self-checks, and `tests/cases/` from the model |

`make test` runs the model checks, the vector regeneration check, the
four-state reset simulation, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition flow
through global placement with its floorplan and scan check, `signoff run
--early` at both levels, and prints `ci: N passed, M failed`.

The own checks cover only what `signoff` does not: the scan flush, the
four-state reset, flat timing across the hierarchy, the traceback latency and
the hierarchy's own targets. Each was seen to fail on a bad input (run 10).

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
| `scripts/` | the project's own checks |
| `runs/` | the table of runs, run records, layout pictures, `signoff.csv` |
