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

## Targets and results

Figures come from the runs named in each row: the partition's on the RTL,
constraints and scripts of commit `2ebe884`, the top's on those of commit
`d8bdf3d`, which changed only the top's flow, and flat timing in shift mode
on commit `809e070`, which changed only the top's shift SDC. The ECO stage
changed after them (run 11). Nothing is signed off. The partition is routed
and has a whole sign-off run (run 08), which fails as listed in
`signoff/pending`. The top is through its clock tree and a global route that
still overflows (runs 09 and 10), so it has no GDS and no whole sign-off
run, and flat timing and the traceback timing are estimates on the placed
top.

| target | specification | measured | run |
| --- | --- | --- | --- |
| decoded throughput | at least 40 Mb/s | 40.00 Mb/s (bench `workload`) | 02 |
| bench on RTL, and on the partition's netlists | all pass | 11 of 11 runs; partition gate-level 22 of 22 items | 02, 08 |
| coverage of lines and branches | 90% | top 100% and 99.6%, partition 100% and 100% | CI |
| mutants caught, top (all / control) | 85% / 70% | 27 of 30 / 19 of 20 | 02 |
| mutants caught, partition (all / control) | 85% / 70% | 27 of 30 / 13 to 18 of 20 on the same files (open) | 08 |
| partition cells at first synthesis | nearest 16,000 over depths 2 to 4 | 14,986 at depth 3 | 01 |
| partition setup at ss, 5% OCV, 0.4 ns uncertainty | at least 0 | -0.074 ns on 2 endpoints (clock-gate enable from `rst_n`; open) | 08 |
| partition hold at ff | at least 0 | +0.096 ns | 08 |
| partition DRC, LVS, antennas, routing | clean | 0 DRC, LVS clean, no antenna or router violation | 08 |
| partition static IR drop | 1.0% | 0.017% | 08 |
| partition utilization | 50% at the start | 49.4% at the floorplan, 61% routed | 06 |
| partition port registers against their mean clock arrival | within 300 ps | 224 ps at ss | 08 |
| top global route | no overflow, none at the spine | 2,967 over on the routed partition's views (2,286 on the placed ones) | 10, 09 |
| top setup at ss and hold at ff | at least 0 | +0.58 ns and +0.09 ns after the clock tree, flow view, partitions ideal | 09 |
| top registers against the partitions' own insertion delay | balanced | partition pins 2.79 ns ahead of the top's registers at ss, for a view path of 2.16 ns | 10 |
| top logic regions' utilization | 46% at the start | 45.9 to 46.0% | 09 |
| top static IR drop | 2.0% | 0.57% estimate (OpenROAD, activity 0.1) | 09 |
| partition clock pins' spread | within 100 ps | 1 ps at ss (estimate) | 10 |
| traceback read latency at the farthest bank | four cycles | four cycles at every bank; farthest `u_bank7`, 2,276 um, +7.2 ns on the address flight at ss (estimate) | 10 |
| flat timing across both levels | at least 0 | func +0.238 ns at ss, +0.042 ns hold at ff; shift +0.598 ns at ss (estimate on the placed top) | 10 |
| scan shift through every chain | every bit | partition final netlist 1,384 bits; top placed netlist 7,676 bits | 08, 10 |
| four-state reset simulation | no control output unknown | pass | CI |

## What is closed and what is open

Closed: the specification and interface description, the design review
table, the bit-exact model and its self-checks, the full-size RTL of both
levels at list depth 3 (frozen, see the specification's RTL freeze section),
the self-checking bench (all runs pass, 40 Mb/s sustained, 100% of lines),
the partition from synthesis to a routed, filled GDS with its timing ECO and
its views, the four-state reset simulation, the scan flush, and the
project's own checks of the hierarchy (`make check-flat-timing`,
`check-traceback`, `check-hierarchy`).

Open, with figures in `signoff/pending` and the runs:

- the partition's sign-off misses of run 08: setup -0.074 ns at ss on the
  clock-gate enable from `rst_n`, 2,095 pins over the slew limit on the list
  input nets, and no row in `runs/signoff.csv` yet; the ECO that repairs
  them (run 11) had not finished routing;
- the top's global route still overflows by 2,967 (run 10), so its detailed
  route, GDS and whole sign-off run are still to come, and with them the
  top's electrical check of the SRAM pins, extracted flat timing and the IR
  split;
- flat timing and the traceback latency are measured only on the placed
  top (run 10), with estimated wires;
- the die outline for locking as `die_area_um2`: a bounding box of 3,049.8 x
  2,529.6 um (7.71 mm2), 5.57 mm2 inside the L, from run 09, not yet proven
  by a detailed route.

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
| `make lvd-grt` | the top through its global route |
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
