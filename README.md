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

![lvd_acs placed](runs/img/lvd_acs_place.png)

The placed partition (run 03): list-bus pins on its own east and south edges,
met4 straps, two scan chains.

## Targets and results

Figures come from the runs named in each row, on the RTL, constraints and
scripts of commit `ca71bc7`. Nothing is signed off: neither level has been
routed yet, and `signoff run` has only judged the RTL, the bench, the mutants
and (early) the constraints.

| target | specification | measured | run |
| --- | --- | --- | --- |
| decoded throughput | at least 40 Mb/s | 40.00 Mb/s (bench `workload`) | 02 |
| bench runs on RTL | all pass | 11 of 11, 3.3 s | 02 |
| mutants caught, top (all / control) | 85% / 70% | 27 of 30 / 19 of 20 | 02 |
| mutants caught, partition (all / control) | 85% / 70% | 27 of 30 / 13 to 15 of 20 (open, see `signoff/pending`) | 02 |
| partition cells at first synthesis | nearest 16,000 over depths 2 to 4 | 14,986 at depth 3 (23,034 at depth 4) | 01 |
| partition placed WNS at ss, 5% OCV, 0.4 ns uncertainty | at least -0.625 ns (this milestone) | +0.234 ns, TNS 0 | 03 |
| partition placed hold at ff | at least 0 | +0.06 ns | 03 |
| partition starting utilization | 50% | 51% at floorplan, 56% placed | 03 |
| top placed WNS at ss | at least -0.625 ns (this milestone) | +0.19 ns, TNS 0 | 05 |
| top logic regions' utilization | 46% | 46% at the start, 46 to 54% after repair | 04 |
| clock 80 MHz at ss 1.60 V 100 C, hold at ff | signed off | open: no clock tree yet | |
| static IR drop | 1.0% partition, 2.0% top | open: not analysed | |
| traceback read latency at the farthest bank | four cycles | four cycles by design; timing not measured | |

## What is closed and what is open

Closed: the specification and interface description, the design review
table, the bit-exact model and its self-checks, the full-size RTL of both
levels at list depth 3, the self-checking bench (all runs pass, 40 Mb/s
sustained), the partition's constraints and flow through detailed placement
with scan and clock gates, and the top's constraints and flow through placement on an L-shaped outline
derived from the partition cluster (5.18 mm2 inside the L, run 05).

Open: the partition's control mutant draw (see `signoff/pending`), the clock
trees, routing and GDS of both levels (the top's trial global route still
overflows, run 05), the whole sign-off run, flat timing across both levels,
the traceback latency measurement, the scan flush and four-state reset
simulations, IR drop, and coverage in CI. The die outline (run 05) is not
locked yet.

## Using the repository

The tools are those of the `chip` machine image: OpenROAD with
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus, KLayout,
Magic and Netgen, Python 3, and the sign-off command `signoff`, which judges
every result and is the project's sign-off. The PDK is sky130A in
`$PDK_ROOT`.

| command | what it does |
| --- | --- |
| `make test` | the landing checks (CI runs `.ci/run`, which calls it) |
| `make model` | the model's self-checks |
| `make cases` | regenerates `tests/cases/` from the model |
| `make lvd_acs-place` | the partition through detailed placement |
| `make lvd-place` | the top through placement |

`make test` runs the model checks, the vector regeneration check,
`signoff run --only lock,design,bench,mutants` at both levels, the partition
flow through global placement with its floorplan and scan check,
`signoff run --early` at both levels, and prints `ci: N passed, M failed`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface description, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench |
| `model/` | the reference model, its checks and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages by level |
| `designs/`, `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs, run records, layout pictures |
