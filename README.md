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

![lvd_acs routed](runs/img/lvd_acs_route.png)

The routed partition `lvd_acs` (runs 06 and 08): 474 um square, list-bus pins
on its own east and south edges, met4 straps, two scan chains.

![lvd routed](runs/img/lvd_route_18.png)

The top `lvd` after the router's fifth iteration (run 18): the four
partition copies around the spine, the eight banks in two rows with the
crossbar fence between them, and the front end and output logic in the
strips beside the banks. 3.05 x 2.69 mm bounding box; the route is not yet
clean.

## Targets and results

Figures come from the runs named in each row. The partition's come from its
database of run 08 (the ECO stage of commit `2ebe884`), signed off again in
run 15 on commit `30cc730`. The top's come from run 18 (flow of commit
`aa6afa0`, crossings entries of commit `38a58ad`), routed to the router's
fifth iteration on run 08's partition views, with its first whole sign-off
run and the measurements across the levels on both levels' sign-off data.
Nothing is signed off. The partition's sign-off run is open on slack and
the electrical limits; the top's fails on its unfinished route and on
timing, as `signoff/pending` lists.

| target | specification | measured | run |
| --- | --- | --- | --- |
| decoded throughput | at least 40 Mb/s | 40.00 Mb/s (bench `workload`) | 02, 15 |
| bench on RTL, and on the partition's netlists | all pass | 11 of 11 runs; partition gate-level 22 of 22 items | 02, 15 |
| coverage of lines and branches | 90% | top 100% and 99.6%, partition 100% and 100% | CI, 15 |
| mutants caught, top (all / control) | 85% / 70% | 27 of 30 / 19 of 20 | 02 |
| mutants caught, partition (all / control) | 85% / 70% | 27 of 30 / 18 of 20 | 15 |
| partition cells at first synthesis | nearest 16,000 over depths 2 to 4 | 14,986 at depth 3 | 01 |
| partition setup at ss, 5% OCV, 0.4 ns uncertainty | at least 0 | -0.074 ns on 2 endpoints (clock-gate enable from `rst_n`; open); -0.079 ns on one internal path on run 17's routed database (flow view) | 15, 17 |
| partition hold at ff | at least 0 | +0.096 ns | 15 |
| partition slew and capacitance | within the limits | 2,095 pins over 1.5 ns and 179 over the capacitance limit at ss, on the list input nets (open); 37 pins over on run 17's routed database (flow view) | 15, 17 |
| partition DRC, LVS, antennas, routing | clean | 0 DRC, LVS clean, no antenna or router violation | 15 |
| partition static IR drop | 1.0% | 0.017% | 15 |
| partition utilization | 50% at the start | 49.4% at the floorplan, 61% routed | 06, 15 |
| partition port registers against their mean clock arrival | within 300 ps | 224 ps at ss | 08 |
| top global route | no overflow, none at the spine | 1,186 over, 186 congested cells in the report: 113 in the bank gap west of banks 4 and 0, 21 in the spine's west arm (open) | 18 |
| top detailed route | no violations | 6,063 markers after five iterations (the stage's cap), most in the spine's west arm and at the crossbar fence's west end; sign-off routing 5,660 items, DRC 832, LVS 135 shorts, antenna 820 nets (open) | 18 |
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
recorded sign-off run, the top's first pass to GDS with a whole, recorded
sign-off run (run 18, failing as listed below), the four-state reset
simulation, the scan flush on both levels' final netlists, the traceback
latency and the hierarchy figures on the routed top, and the project's own
checks of the hierarchy (`make check-flat-timing`, `check-traceback`,
`check-hierarchy`).

Open, with figures in `signoff/pending` and the runs:

- the partition's sign-off misses (run 15): setup -0.074 ns at ss on the
  clock-gate enable from `rst_n`, and 2,095 pins over the slew limit on the
  list input nets. Run 17 repairs both at the global route stage and
  routed the partition again to 0 violations: in the flow's view the
  routed database reads -0.079 ns on one internal path and 37 pins over
  the slew limit. Its ECO stage changed 7 cells, and its route stopped at
  90 violations, mostly met2 shorts where the legalized cells landed; a
  marker round over those nets had not converged (run 17). The new
  database therefore has no GDS or sign-off run yet;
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
- the die outline for locking as `die_area_um2`: a bounding box of 3,049.8 x
  2,692.8 um (8.21 mm2), 6.06 mm2 inside the L, from run 13, not yet proven
  by a clean detailed route.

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
