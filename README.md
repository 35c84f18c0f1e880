# Pontoon-LVD

Pontoon-LVD is a parallel list Viterbi decoder for the CCSDS rate-1/2, K=7
convolutional code, plain or punctured up to 7/8, for the telemetry receiver's
frame processor. It decodes terminated frames of 32 to 256 trellis steps at one
step every two cycles of an 80 MHz clock (40 Mb/s), keeps the three best paths
into every state, and returns the best path into state 0 whose CRC-16 passes.
The hardened top `lvd` in sky130hd holds the front end, eight 512 x 32
survivor SRAMs around their crossbar, the traceback, CRC, output and a register
ring node, and places four copies of one hardened partition `lvd_acs`, each
holding 16 of the 64 states.

<img src="runs/img/lvd_route_42.png" alt="lvd routed" width="480">

The routed top of run 42: the four partition copies around the spine in the
west arm, the eight banks in two rows in the south arm, and the notch left
free for the demodulator.

## Results

Nothing is signed off, and the head has no layout yet. The RTL at the head
carries three mends to the top's configuration path (a frame's descriptor
taken at the pins, a configuration transfer abandoned across a core reset,
and the core's snapshot register held while the ring node can capture it),
and the partition's flow buffers every net over 200 um from placement on.
Neither has been laid out and signed off: the partition's detailed route
of that flow has not yet converged (runs 47 and 49, flow of commit
`b710f8c`; run 50, flow of commits `d449e8e` and `8d9e385`), and the top
waits for its views. The layout rows below are therefore from runs 42
(top, flow of commit `1ea459b`) and 35c (partition, ECO stage of commit
`b7d9e95`, since retired), whose RTL lacks the three mends and whose
partition flow differs from the head's. They are kept as the last signed-off
measurements of the layout, not as results of the head. The function rows
come from the head's RTL and bench (commit `048075c`).

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| decoded throughput | at least 40 Mb/s | 40.00 Mb/s, bench `workload` on RTL | head RTL, `048075c` |
| bench on RTL | every run passes | 12 of 12 runs, and all 12 again with the checks inside the design (`make check-white-box`) | head RTL, `048075c` |
| coverage of lines and branches, top | at least 90% | 100% (532 lines), 99.6% (246 of 247 branches; the test-mode arm of the reset synchronizer) | head RTL, `048075c` |
| mutants caught, top (all / control) | 85% / 70% | 27 of 30 / 19 of 20 | head RTL, `048075c` |
| mutants caught, partition (all / control) | 85% / 70% | 29 of 30 / 14 of 20 with the partition's own bench | run 30 |
| partition setup at ss and hold at ff | at least 0 | +0.1027 ns and +0.0786 ns | run 35c, `b7d9e95` |
| partition slew and capacitance at ss | within the limits | 24 pins over 1.5 ns (worst 2.047 ns) and 3 over the capacitance limit (worst 266.1 fF against 198.7 fF) on three list input nets (open) | run 35c, `b7d9e95` |
| partition DRC, LVS, antennas, routing, IR | clean, IR within 1.0% | clean, IR 0.016% (VDD) and 0.018% (VSS) | run 35c, `b7d9e95` |
| top global and detailed route | no overflow, no marker | no overflow; no marker at the router's 14th iteration | run 42, `1ea459b` |
| top setup at ss and hold at ff | at least 0 | +0.931 ns and +0.0578 ns | run 42, `1ea459b` |
| top slew, capacitance, clock slew | within the limits | none over; clock slew 128.89 ps at tt against 150 ps | run 42, `1ea459b` |
| top antennas | no violation | 451 nets over a ratio (open) | run 42, `1ea459b` |
| top static IR drop | 2.0% of the supply | 0.49% worst (VDD, `u_bank0`'s SRAM) | run 42, `1ea459b` |
| top registers on partition paths against the partitions' registers | within 100 ps | 245 ps early at ss (open), 54 ps at ff | run 42, `1ea459b` |
| traceback read latency at the farthest bank | four cycles | four cycles at every bank, least address-flight slack +7.039 ns at `u_bank7` | run 42, `1ea459b` |
| flat timing across both levels | at least 0 | func +0.103 ns at ss and +0.058 ns at ff, shift passes | run 42, `1ea459b` |
| port budgets in the four placements | within budget | every port group within budget, worst `u_acs2` 1.788 ns setup at `list_hi` | run 42, `1ea459b` |
| scan shift through every chain | every bit | partition 1,384 bits in 2 chains, top 7,676 bits in 12 chains | runs 35c, 42 |
| four-state reset simulation | no control output unknown | pass | head RTL, CI |
| floorplan against the specification's outline | within 1% | pass (`make lvd-check`) | run 42, `1ea459b` |

## Closed and open

Closed: the specification and interface description, the design review
table, the bit-exact model and its self-checks, the full-size RTL of both
levels at list depth 3 with the three configuration mends, and the
self-checking bench on it (12 runs, 40 Mb/s sustained, the checks inside the
design, coverage and mutants as above); the flows of both levels from
synthesis to GDS, views and hand-off (`make handoff`, read back on runs 35c
and 42); the own checks listed below, each seen to fail on a bad input.

Open:

- No layout of the head. The partition's flow of the head (repeaters on
  every net over 200 um) routes globally without overflow, with +0.114 ns
  setup and +0.104 ns hold (runs 47 and 49), but its detailed route
  converges slowly: run 49 was stopped at 236 markers after
  iteration 33, 4 h 52 min into the route, with one to three of its twelve
  threads busy in the later iterations, so the top was not built on it.
  The markers sit on the compare-select gates,
  `nand3_1` above all (0.269 markers a cell at iteration 10, against 0.076
  for `nand2_1`). A trial with one free site each side of `nand3_1` and
  `nand4_1` cut them to 0.075 a cell and the route's count at iteration 10
  from 1,552 to 1,131, but missed setup by 0.056 ns at global route on a
  port path; a placement density of 0.55 gave 1,317. The head's partition
  flow takes both, which met +0.159 ns setup and +0.104 ns hold at global
  route with no overflow and no pin over slew (runs 49 and 50). Its
  detailed route now runs in two stages: the router to iteration 16
  (`route_first.tcl`), then up to three placement ECO rounds (`route.tcl`)
  that move the cells under the last markers to gaps with a free site each
  side and route their nets again. Run 50 reached 593 markers at iteration
  16 (run 49: 670) in 2 h 1 min, and its first ECO round stopped on a name
  lookup, since mended; no ECO round has yet run to its end, so whether
  they clear the markers is not known. The top waits for the partition's views,
  and `make signoff` has not run on the head.
- The pending rows in `signoff/pending` describe runs 35c and 42 and will be
  rewritten for the next signed-off layout.
- From runs 35c and 42, to be judged again on the head's layout: the
  partition's slew and capacitance at ss, the top's antennas, and the clock
  balance of the top's registers on partition paths (245 ps at ss against
  100 ps).

## Build, test, sign off and hand off

The tools are those of the `chip` machine image: OpenROAD with
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus, KLayout,
Magic and Netgen, Python 3, and the sign-off command `signoff`, which judges
every result and is the project's sign-off. The PDK is sky130A in
`$PDK_ROOT`. `build/` may be a link to a cache folder, and every result is
rebuilt from the committed files.

| command | what it does |
| --- | --- |
| `make test` | the landing checks, which CI runs through `.ci/run` |
| `make signoff` | both levels to GDS, `signoff run` on the partition and then the top, and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty at ss, tt and ff, netlists, SPEF, SDC and a manifest for both levels in `build/handoff`, each read back |
| `make lvd_acs-final`, `make lvd-final` | the partition, or the top, to GDS and views |
| `make check-reset`, `check-white-box` | the four-state reset simulation, and the bench with its checks inside the design |
| `make check-scan-lvd_acs`, `check-scan-lvd` | the scan flush through every chain of a final netlist |
| `make check-flat-timing`, `check-budgets`, `check-traceback`, `check-hierarchy`, `lvd-check` | flat timing across both levels, the port budgets in each placement, the traceback read at every bank, the hierarchy's figures, the floorplan |
| `make model`, `make cases` | the model's self-checks, and `tests/cases/` from the model |

`make test` runs the model checks, the vector regeneration check, the
four-state reset simulation, the bench with its checks inside the design,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition flow through global placement with its floorplan and scan check,
`signoff run --early` at both levels, and prints `ci: N passed, M failed`.

The own checks cover only what `signoff` does not: the scan flush, the
four-state reset, flat timing across the hierarchy, the port budgets, the
traceback latency, the hierarchy's own targets and the floorplan. Each was
seen to fail on a bad input. The bench's checks on the held data of the
clock crossings read registers inside the design, so they are built only
with `WHITE_BOX` and run on the RTL alone (`make check-white-box`), since
sign-off runs the bench on the flat netlists too.

No release has been made. Release 1.0 waits for both levels to pass
sign-off.

## Retired ECO scripts

`flow/retired/` keeps ECO scripts that the present layout does not need.
They are outside the build and CI, and run only at the commits named here.

| scripts | ran at | what they did |
| --- | --- | --- |
| `lvd_acs/eco.tcl`, `eco_cells.tcl`, `eco_list.tcl`, `common/eco_*.tcl` | `b7d9e95` (run 35c), in the build up to `8a386a2` | the partition's sizing ECO on its routed DEF |
| `lvd/eco.tcl` and `common/eco_*.tcl` | `5f6ffb8` (run 36), in the build up to `303e4aa` | the top's trial ECO on its routed DEF, which did not converge |

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface description, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench, and the benches of the reset and scan checks |
| `model/` | the reference model, its checks and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings, our own OpenROAD stages by level, make rules of the checks and the hand-off |
| `designs/`, `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs, run records, layout pictures, `signoff.csv` |
