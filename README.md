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

![lvd routed](runs/img/lvd_route_27.png)

The top `lvd` after the router's twelfth iteration (run 27): the four
partition copies around the spine, the eight banks in two rows with the
crossbar fence between them, and the front end and output logic in the
strips beside the banks. 3.05 x 2.84 mm bounding box; the route is not yet
clean (165 markers, 122 of them in the spine's west arm beside P0's pins).

## Targets and results

Figures come from the runs named in each row. The partition's come from its
run 20 (the ECO stage of commit `400d6bd` on run 17's routed database),
with a recorded sign-off run; run 21 (commit `fc898b7`) found a two-cell
sizing that clears its misses but could not route it in, and run 23 (ECO
stage of commit `5c6056f`, which now extracts and sizes before its
reroute) was stopped in its detailed route. Run 26 (the ECO stage of commit
`b45e946`, which keeps the port buffers) routed clean with no antenna
violation, but its database was lost before any view or sign-off run (see
its record). The top's come from run 27: the flow of commit `0cef3d3` from
synthesis on run 20's partition views, routed to the router's twelfth
iteration, merged with run 20's partition GDS, with a sign-off run of the
layout and timing groups (`signoff run --only layout,timing`, not recorded);
rows that name run 24 come from run 24's whole, recorded sign-off run and
the measurements across the levels on both levels' sign-off data. Nothing is
signed off. The partition's sign-off run is open on slack and the
electrical limits, and on its mutant control draw (a 'tool:' row); the
top's is open on its unfinished route, antennas, a clock slew at tt and slew
at ss, as `signoff/pending` lists.

| target | specification | measured | run |
| --- | --- | --- | --- |
| decoded throughput | at least 40 Mb/s | 40.00 Mb/s (bench `workload`) | 02, 15 |
| bench on RTL, and on the partition's netlists | all pass | 11 of 11 runs; partition gate-level 22 of 22 items | 02, 15 |
| coverage of lines and branches | 90% | top 100% and 99.6%, partition 100% and 100% | CI, 15 |
| mutants caught, top (all / control) | 85% / 70% | 27 of 30 / 19 of 20 | 02 |
| mutants caught, partition (all / control) | 85% / 70% | 29 of 30 / 14 of 20 with the partition's own bench (`tb/lvd_acs_tb.sv`); 27 of 30 / 13 of 20 with the top's bench alone | 30 |
| partition cells at first synthesis | nearest 16,000 over depths 2 to 4 | 14,986 at depth 3 | 01 |
| partition setup at ss, 5% OCV, 0.4 ns uncertainty | at least 0 | -0.1012 ns on 2 endpoints (clock-gate enables from `rst_n`; open); +0.183 ns with run 21's sizing in the ECO's own extraction, not routed | 20, 21 |
| partition hold at ff | at least 0 | +0.082 ns | 20 |
| partition slew and capacitance | within the limits | 23 pins over 1.5 ns (worst 1.631 ns, at antenna diodes) and 1 over the capacitance limit at ss, all on one net (open); run 15 read 2,095 and 179 | 20 |
| partition DRC, LVS, antennas, routing | clean | 0 DRC, LVS clean, no antenna violation, sign-off routing check clean; the router's own report keeps one met1 short against a VSS rail | 20 |
| partition static IR drop | 1.0% | sign-off `ir` passes (0.017% in run 15) | 15, 20 |
| partition utilization | 50% at the start | 49.4% at the floorplan, 61% routed | 06, 15 |
| partition port registers against their mean clock arrival | within 300 ps | 224 ps at ss | 08 |
| top global route | no overflow, none at the spine | none in run 27, with the partitions' repeaters spread along the spine; run 24: none, run 25: 218, run 19: 490 | 27 |
| top detailed route | no violations | 165 markers after iteration 12, 122 in the west arm beside P0's pins and 43 in the south arm; sign-off routing 159 rule items and 63 shorts between nets, antenna 480 nets (open); DRC 33 items, LVS 20 shorts; run 24: 1,554 markers, 1,480 items, 682 shorts, DRC 169, LVS 27 shorts | 27, 24 |
| top setup at ss and hold at ff | at least 0 | +1.302 ns and +0.031 ns (sign-off layout and timing groups on the routed top); run 24: +0.201 ns and +0.013 ns | 27 |
| top registers against the partitions' own insertion delay | balanced | the top's registers on partition paths 628 ps before the partitions' registers at ss, 227 ps at ff (routed; open); the tree balances to the partition view's clock tree path (2.180 ns), 0.49 ns short of the port registers' mean insertion in the partition's sign-off data (2.666 ns); run 24: 392 ps after | 27 |
| top logic regions' utilization | 46% at the start | 45.9 to 46.0% at the floorplan; routed 51.8% (crossbar), 53.4% (front end), 55.4% (output ring), banks' regions 45.7 to 70.0% | 27 |
| top static IR drop | 2.0% | sign-off `ir` passes (run 27); 0.37% (VDD) and 0.40% (VSS) at the partition pins, 0.49% worst at `u_bank0`'s SRAM (run 24) | 27, 24 |
| partition clock pins' spread | within 100 ps | 13 ps at ss, 7 ps at ff (routed top, a leg per pin); run 24: 187 and 84 ps | 27 |
| traceback read latency at the farthest bank | four cycles | four cycles at every bank; farthest `u_bank7`, 2,105 um; least address-flight slack +6.468 ns at `u_bank3` at ss (routed, extracted) | 27 |
| flat timing across both levels | at least 0 | func +0.414 ns at ss and +0.031 ns at ff; worst crossing between partitions +5.299 ns setup at ss and +0.561 ns hold at ff; shift passes at ss and ff | 27 |
| scan shift through every chain | every bit | partition final netlist 1,384 bits; top routed netlist 7,676 bits in 12 chains | 08, 27 |
| four-state reset simulation | no control output unknown | pass | CI |

## What is closed and what is open

Closed: the specification and interface description, the design review
table, the bit-exact model and its self-checks, the full-size RTL of both
levels at list depth 3 (frozen, see the specification's RTL freeze section),
the self-checking bench (all runs pass, 40 Mb/s sustained, 100% of lines),
the partition from synthesis to a routed, filled GDS with its views and a
recorded sign-off run (run 20, open as listed below), the top to GDS on the
taller outline with a whole, recorded sign-off run (run 24, failing as
listed below), with setup, hold, output timing, the crossings, the port
registers' skew, capacitance and IR passing, a run of the layout and timing
groups on run 27's route with slack, IR and the grid passing and the
partition clock pins within 13 ps, the four-state reset simulation, the scan flush on both levels' final netlists, flat timing
across both levels in both modes, the traceback latency and the hierarchy
figures on the routed top, and the project's own checks of the hierarchy
(`make check-flat-timing`, `check-traceback`, `check-hierarchy`).

Open, with figures in `signoff/pending` and the runs:

- the partition's sign-off misses (run 20): setup -0.1012 ns at ss on the
  clock-gate enables from `rst_n`, 23 pins over the slew limit (worst 1.631
  ns at antenna diodes) and one over the capacitance limit, all on one net.
  The ECO had read the route stage's SPEF, in which the nets that share a
  buffer's name lost part of their wires, so it saw the enables at +0.59
  ns. The ECO stage now extracts the wires itself, sizes the enables' NAND
  gates (+0.30 and +0.28 ns in its own view) and repairs slew 20% inside
  the limit before its full reroute (commit `5c6056f`), but its detailed
  route in run 23 converged far more slowly than run 20's (792 markers at
  iteration 14 against 74) and was stopped at the landing; its repair
  resized 99 cells and added 7 against 4 new or resized cells in run 20,
  75 of them input buffers and 61 in the dense band within 50 um of the
  south edge (a repeat of the repair alone). Run 26's ECO kept the port
  buffers and routed clean, with no antenna violation, in three antenna
  rounds, but its database was lost to an edit of its script during the
  run, and it had left four input buffers' nets over the slew limit, which
  the ECO now repairs (commit `35d2d49`). The mutant
  control draw read 13 of 20 (70% needed) in run 20 and again in a retry,
  on the RTL that read 18 in run 15; it varies between runs on the same
  files ('tool:' row);
- the top (run 27): the repeaters of the partitions' nets now move to their
  nets' mean and spread to a quarter of each 20 um bin, each partition
  clock pin has a buffer of its own beside the spine's centre, the tree is
  balanced on the 219 registers on partition paths, and the global route
  stage repairs slew once more after its last antenna round. Its global
  route has no overflow and its route stands at 165 markers after twelve
  iterations in 1 h 21 min (run 24: 1,554 after 2 h 14 min). The route
  stage's antenna round restarted the router from 61,349 markers on that
  route, so the stage now takes none (commit `0cef3d3`). The layout and
  timing groups of sign-off pass slack (+1.302 ns, +0.031 ns), IR, power
  and the grid, and stay open on routing (159 items, 63 shorts), antenna
  (480 nets), slew at ss (126 pins, worst 1.395 ns, run 24: 785) and clock
  slew at tt (170.71 ps on 4 pins, run 24: 354.64 ps on 5); a decks run
  reads 33 DRC items and 20 LVS shorts (run 24: 169 and 27), and the function and logic groups
  were not run on run 27, so run 24's whole run stands for them;
- the top's registers on partition paths reach their clock 628 ps before
  the partitions' registers at ss (run 27; run 24: 392 ps after), since the
  partition view's clock tree path (2.180 ns at ss) is 0.49 ns shorter than
  the port registers' mean insertion in the partition's own sign-off data;
  setup and hold pass in flat timing across both levels;
- `make signoff` from a clean checkout has not been run end to end: the
  partition's route and ECO stages take about six hours together and the
  top to GDS about three, so the levels were built stage by stage across
  sessions (runs 17 to 24);
- the floorplan check (`make lvd-check`) fails its bounding box, notch and
  spine arm items against the plan's outline, since the arms and channel
  grew to route (runs 10 to 19);
- the die outline for locking as `die_area_um2`: the flow builds a bounding
  box of 3,049.8 x 2,842.4 um (8.67 mm2), 6.35 mm2 inside the L (runs 19,
  22, 24 and 27), routed to 165 markers (run 27) but not yet clean.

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
| `scripts/` | the project's own checks, and reports of the layout (`fence_strays.py`) |
| `runs/` | the table of runs, run records, layout pictures, `signoff.csv` |
