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

Nothing is signed off. The layout rows below are from run 52: one recorded
`make signoff` at commit `356378b` on the head's RTL (with its three
configuration mends) and the head's flows of both levels. The partition
keeps the first detailed route of run 50 (593 router markers after
iteration 16; runs 50 and 51), and the top routed on its views to 295
markers after 25 iterations. Both levels' verdicts are FAIL; every failing
item has its row in `signoff/pending`. The function rows come from the
head's RTL and bench (commit `64b49ca`). The top's view of the partition
has changed since run 52 (run 53): the rows marked run 54 are from the top
routed on the present view at commit `5ea7260` (`make lvd-final`) and
judged by `signoff run signoff/lvd.toml --only` with the checks named
there; the top's other rows are still run 52's.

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
| top antennas on the merged GDS, partitions' metal inside (`make check-antenna-gds`) | no violation | not measured on the top: Magic had analyzed 200 gates after about 80 minutes and was stopped; on the partition's own GDS 77 gates over their limit, worst 1,660 against 400 on met3 (open) | run 54, `acf53e5` |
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
synthesis to GDS and views, run to their end on the head (run 52); the own
checks listed below, each seen to fail on a bad input.

Open:

- The partition's detailed route does not converge. The head's flow stops
  the router at iteration 16 (593 markers, 2 h 1 min, run 50); one placement
  ECO round at those markers stood at 4,136 markers after five further
  iterations (run 51), so the rounds and the antenna rounds are off. The
  markers, shorts and spacing between abutted small gates on met1 and met2,
  make the routing, DRC and LVS checks fail, and 73 nets are over an
  antenna ratio.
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
- The top's antenna check and repair see the partition through its view.
  Run 52's view left out the partition's own metal on the nets across its
  edge and credited its drivers from the pin's layer up. The present view
  (`scripts/antenna_view.py`) gives each input only the gate area that the
  partition's wire leaves, states a pin's diffusion only where the
  partition's wire stays at or below the pin's layer, and lists 15 pins for
  diodes that the top's global route stage places (run 53). Routed on
  this view (run 54), the top has 459 nets over a ratio, 192 of them
  partition inputs that run 52's view passed, since the route stage takes
  no antenna round. A post-route antenna ECO that locks every cell
  (`flow/lvd/eco_antenna.tcl`, outside the build) took the partition from
  73 nets to 1 in a trial, but its router went from 593 markers to 1,009
  (run 54); it has not been run on the top. `make check-antenna-gds`
  measures the merged GDS with KLayout's antenna check, the partitions' and
  SRAMs' metal and gates inside; it has not yet run on a top layout.
- Every failing item of run 52 is a row in `signoff/pending`. Since the
  partition fails, the top's LVS cannot take the partition as clean.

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
