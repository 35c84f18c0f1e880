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

<img src="runs/img/lvd_route_54.png" alt="lvd routed" width="480">

The routed top of run 54: the four partition copies around the spine in the
west arm, the eight banks in two rows in the south arm, and the notch left
free for the demodulator.

## Results

Nothing is signed off. The layout rows below come from the last layouts
that ran to their end, and neither was made by the head's flow:

- The partition rows are run 52's: one recorded `make signoff` at commit
  `356378b`, on the partition flow of that commit, which keeps the first
  detailed route of run 50 (593 router markers after iteration 16; runs 50
  and 51). The partition's flow has changed since: its global route stage
  repairs antennas with diodes only (`63be855`), and its route stage takes
  one antenna round by a locked-placement ECO (`d6c16ad`). Run 55 builds
  the partition on the head's flow; its figures are in its record, and no
  sign-off has run on it.
- The top rows marked run 54 are from the top routed at commit `5ea7260`
  on the views of run 53's partition (`make lvd-final`) and judged by
  `signoff run signoff/lvd.toml --only` with the checks named there; that
  layout is not kept. The top rows marked run 52 are from run 52's top, on
  run 51's partition, in the recorded `make signoff` at `356378b`. The
  top's flow has changed since `356378b` (`flow/lvd.mk`, `flow/lvd/grt.tcl`,
  `scripts/antenna_view.py`), and again at `086b027` (`flow/lvd/grt.tcl`).

Run 52's verdicts were FAIL at both levels. `signoff/pending` holds the
partition's failing items of run 52, the top's failing items of the checks
that run 54 ran and of run 52's for the rest, and a row for each own check
that fails or has no figure. The function rows come from the head's RTL and
bench (commit `64b49ca`).

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| decoded throughput | at least 40 Mb/s | 40.00 Mb/s, bench `workload` on RTL | head RTL, `048075c` |
| bench on RTL | every run passes | 12 of 12 runs (the `rates` run also sends the weak-symbol frames of `tests/cases/weak.hex`), and all 12 again with the checks inside the design (`make check-white-box`, in CI on a clean clone at `96481e3`) | head RTL, `64b49ca` |
| coverage of lines and branches, top | at least 90% | 100% (532 lines), 99.6% (246 of 247 branches; the test-mode arm of the reset synchronizer) | head RTL, `64b49ca` |
| mutants caught, top (all / control) | 85% / 70% | 27 of 30 / 19 of 20 | head RTL, `64b49ca` |
| mutants caught, partition (all / control) | 85% / 70% | 29 of 30 / 14 of 20 with the partition's own bench | run 30 |
| partition setup at ss and hold at ff | at least 0 | -0.185 ns (open: `rst_n` to the merge clock gate's enable, 3 endpoints) and +0.082 ns | run 52, `356378b` |
| partition slew and capacitance at ss | within the limits | none over | run 52, `356378b` |
| partition routing, DRC, LVS | clean | 593 router markers; 161 shorts between nets; 166 DRC items (129 `m1.2`); 38 LVS shorts (open) | run 52, `356378b` |
| partition antennas | no violation | 73 nets over a ratio (open) | run 52, `356378b` |
| top global and detailed route | no overflow, no marker | overflow of 6 tracks at global route; 347 markers at the router's 25th iteration (open) | run 54, `5ea7260` |
| top setup at ss and hold at ff | at least 0 | +1.147 ns and +0.084 ns; every mode and corner passes (`--only slack`) | run 54, `5ea7260` |
| top slew | within the limits | 12 pins over 1 ns at ss, worst 1.006 ns at antenna diodes (open) | run 54, `5ea7260` |
| top antennas | no violation | 459 nets over a ratio (open): 192 partition inputs, which the present view shows with the partition's own metal, and 289 top cells; the global route's repair had left 34 (run 53) | run 54, `5ea7260` |
| top antennas on the merged GDS, partitions' and SRAMs' metal inside (`make check-antenna-gds`) | no violation | no figure for the top: no top layout has been made since the measure took KLayout's antenna check (open; row `antenna_gds`). On the partition's GDS of run 55's first route: 73 nets over their limit, worst 1,254.9 against 400 on met3, in 189 s at two threads; each ratio matches one that `check_antennas` reports on the same layout (74 nets). On a merged GDS of the top at global route (trial, no top signal wire): 292 nets, those 73 in each copy, in 489 s at four threads | run 55, `d6c16ad` |
| top routing | clean | 111 shorts between nets in the traceback (open) | run 54, `5ea7260` |
| top DRC and LVS | clean | 237 DRC items (172 `m1.2`, 51 `m2.2`, most in the traceback's tracers, 5 inside the partition); 18 LVS shorts (open) | run 54, `5ea7260` |
| top static IR drop | 2.0% of the supply | passes (sign-off's ir check) | run 52, `356378b` |
| scan shift through every chain | every bit | partition 1,384 bits in 2 chains, top 7,900 bits in 12 chains | run 52, `356378b` |
| four-state reset simulation | no control output unknown | pass | run 52, `356378b` |
| flat timing across both levels | at least 0 | func -0.140 ns at ss inside each of the four copies (`step_metric[3]` to `list_out[337]`, open; row `flat_timing`), +0.079 ns hold at ff; shift passes at ss and ff; worst crossing between partitions +5.714 ns setup, +0.573 ns hold | run 52, `356378b` |
| top registers on partition paths against the partitions' registers | within 100 ps | 49 ps late at ss and 45 ps at ff in flat timing in `func` (219 registers, mean 4.288 ns against 4.238 ns at ss) | run 52, `356378b` |
| port budgets in the four placements | within budget | every port group within budget, least slack 0.143 ns (`u_acs2`, hold at `scan_out[0]`) | run 52, `356378b` |
| traceback read latency at the farthest bank | four cycles | four cycles at every bank (farthest `u_bank7`, 2,178 um), least address-flight slack +6.175 ns at `u_bank3` | run 52, `356378b` |
| hierarchy figures | within the specification | pass | run 52, `356378b` |
| floorplan against the specification's outline | within 1% | pass (`make lvd-check`) | run 52, `356378b` |

## Closed and open

Closed: the specification and interface description, the design review
table, the bit-exact model and its self-checks, the full-size RTL of both
levels at list depth 3 with the three configuration mends, and the
self-checking bench on it (12 runs, 40 Mb/s sustained, the checks inside the
design, coverage and mutants as above); the flows of both levels from
synthesis to GDS and views, run to their end at commit `356378b` (run 52);
the own checks listed below, each seen to fail on a bad input.

Open:

- The partition's detailed route does not converge. The flow stops the
  router at iteration 16: run 50 stood there at 593 markers, which run 52
  signed off, and run 55, on the head's flow, at 426 (3 h 4 min at twelve
  threads). The markers, shorts and spacing between abutted small gates
  on met1 and met2, make the routing, DRC and LVS checks fail (run 52).
  Placement ECO rounds at the markers are off, since one stood at 4,136
  markers after five further iterations (run 51).
- The partition misses setup at ss by 0.185 ns on `rst_n` to the merge
  clock gate's enable; no timing ECO has been run on the routed partition.
- The top's route left 347 markers in the traceback's tracers after 25
  iterations (4 h 5 min, run 54); 459 nets are over an antenna ratio and
  12 diode pins over the slew limit. Its clock balance on the global routes read
  173 ps by the flow's own measure and added no delay cell, since each one
  overshot the 50 ps tolerance; flat timing on the routed top reads the
  top's registers on partition paths 49 ps after the partitions' at ss.
- Flat timing across both levels misses setup by 0.140 ns at ss on the
  partition's own `step_metric[3]` to `list_out[337]` path, in each of
  the four copies (run 52).
- Run 52's `make signoff` summary read `ci: 6 passed, 3 failed`: both
  levels' sign-off and the flat timing check fail; the reset, both scan,
  budget, traceback and hierarchy checks pass.
- Antennas. The partition's routed wires break ratios that its global routes
  keep: 73 nets in run 52's partition and 74 after run 55's first route,
  nearly all one gate each (a register's D or a wire buffer's input) on
  met3. The head's partition route stage takes one antenna round
  (`flow/common/antenna_eco.tcl`): diodes beside those gates with every
  other cell locked, and only their nets routed again to iteration 16. In
  run 55 the round put in 94 diodes for the 74 nets, and its route stood at
  533 markers after iteration 12, against 426 before the round, when it was
  stopped for the landing: the head's partition flow has no finished layout,
  and the round's end figures, markers and antennas, are open. The top's
  route stage takes no antenna round. Routed at `5ea7260` (run 54), the top
  had 459 nets over a ratio, 192 partition inputs and 289 top cells, where
  its global routes had left 34 (run 53). A trial of the head's top global
  route stage on run 55's views left 101 nets over a ratio on its final
  global routes, after the clock balance and slew passes (run 55, three
  threads). The top's repair and check read the partition through a view
  (`scripts/antenna_view.py`) that leaves each input only the gate area that
  the partition's own wire leaves. `make check-antenna-gds` has no figure
  for the top (row `antenna_gds`).
- From synthesis, the partition took 3 h 20 min to its first-route views
  at twelve threads (run 55), and its antenna round had run 2 h 15 min
  when it was stopped; the top took 3.5 to 4.5 h to its GDS (runs 52 and
  54), of which detailed routing is most; sign-off of both levels takes
  about an hour more (run 52).
- Since the partition fails its sign-off, the top's LVS cannot take the
  partition as clean.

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
| `make check-antenna-gds` | antennas on the top's merged GDS by KLayout's antenna check, with the metal and gates inside the partitions and the SRAMs, against the technology LEF's ratios |
| `make check-flat-timing`, `check-budgets`, `check-traceback`, `check-hierarchy`, `lvd-check` | flat timing across both levels, the port budgets in each placement, the traceback read at every bank, the hierarchy's figures, the floorplan |
| `make model`, `make cases` | the model's self-checks, and `tests/cases/` from the model |

`make test` runs the model checks, the vector regeneration check, the
four-state reset simulation, the bench with its checks inside the design,
the merged-GDS antenna measure on its drawn test layout
(`tests/cases/antenna`, five runs with their exits, violations and ratios),
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition flow through global placement with its floorplan and scan check,
`signoff run --early` at both levels, and prints `ci: N passed, M failed`.

The own checks cover only what `signoff` does not: the scan flush, the
four-state reset, flat timing across the hierarchy, the port budgets, the
traceback latency, the hierarchy's own targets, the floorplan, and antennas
on the merged GDS, which the sign-off antenna check reads through the
partitions' and SRAMs' LEF views. Each was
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
| `lvd/eco_antenna.tcl` | `b257056` (run 54), on a copy that opens the partition | the antenna ECO trial on the partition's first route; the partition's route stage now takes the same steps from `flow/common/antenna_eco.tcl` |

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
| `scripts/` | the project's own checks, and `port_figures.tcl`, which gives the integration notes their figures at the top's pins and SRAM pins from a sign-off run's database |
| `runs/` | the table of runs, run records, layout pictures, `signoff.csv` |
