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

![lvd routed](runs/img/lvd_route_31.png)

The top `lvd` after the router's twelfth iteration (run 31): the four
partition copies around the spine, the eight banks in two rows with the
crossbar fence between them, and the front end and output logic in the
strips beside the banks. 3.05 x 2.84 mm bounding box; the route is not yet
clean (131 markers, 111 of them among the traceback's cells in the south
arm).

## Targets and results

Figures come from the runs named in each row. The partition's come from its
run 20 (the ECO stage of commit `400d6bd` on run 17's routed database),
with a recorded sign-off run. Its later ECO runs (23, 26 and 28) changed a
few cells and rerouted every net; run 26 routed clean but its database was
lost, and runs 23 and 28 were stopped in their reroute before they could
finish (see their records). The top's come from run 31: the flow of commit
`3bd1960` on run 20's partition views, routed to the router's twelfth
iteration, merged with run 20's partition GDS, with a whole, recorded
sign-off run and the measurements across the levels on both levels'
sign-off data. Nothing is signed off. The partition's recorded sign-off run
(run 20) is open on slack and the electrical limits and failed its mutant
control draw, which now passes with the partition's own bench (run 30,
`signoff run --only mutants`); the top's is open on its unfinished
route, antennas, a clock slew at tt, slew at ss and the partition's
verdict, as `signoff/pending` lists.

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
| top global route | no overflow, none at the spine | none in run 31, with the partitions' repeaters and the late repair's cells spread; run 24: none, run 25: 218, run 19: 490 | 31 |
| top detailed route | no violations | 131 markers after iteration 12, 20 in the west arm and 111 in the south arm; sign-off routing 122 rule items and 38 shorts between nets, antenna 451 nets (open); DRC 28 items, LVS 14 shorts; run 27: 165 markers, 159 items, 63 shorts, 480 nets, DRC 33, LVS 20 shorts | 31, 27 |
| top setup at ss and hold at ff | at least 0 | +1.436 ns and +0.026 ns (sign-off on the routed top); run 27: +1.302 ns and +0.031 ns | 31 |
| top registers against the partitions' own insertion delay | balanced | the top's registers on partition paths 652 ps before the partitions' registers at ss, 237 ps at ff (routed; open); the tree balances to the partition view's clock tree path (2.180 ns), 0.49 ns short of the port registers' mean insertion in the partition's sign-off data (2.666 ns); run 27: 628 ps before, run 24: 392 ps after | 31 |
| top logic regions' utilization | 46% at the start | 45.9 to 46.0% at the floorplan; routed 51.8% (crossbar), 53.4% (front end), 55.4% (output ring), banks' regions 45.7 to 70.0% | 31 |
| top static IR drop | 2.0% | sign-off `ir` passes; 0.37% (VDD) and 0.40% (VSS) at the partition pins, 0.49% worst at `u_bank0`'s SRAM | 31 |
| partition clock pins' spread | within 100 ps | 14 ps at ss, 5 ps at ff (routed top, a leg per pin); run 24: 187 and 84 ps | 31 |
| traceback read latency at the farthest bank | four cycles | four cycles at every bank; farthest `u_bank7`, 2,105 um; least address-flight slack +6.533 ns at `u_bank3` at ss (routed, extracted) | 31 |
| flat timing across both levels | at least 0 | func +0.414 ns at ss and +0.026 ns at ff; worst crossing between partitions +5.321 ns setup at ss and +0.546 ns hold at ff; shift passes at ss and ff | 31 |
| scan shift through every chain | every bit | partition final netlist 1,384 bits; top routed netlist 7,676 bits in 12 chains | 08, 31 |
| four-state reset simulation | no control output unknown | pass | CI |

## What is closed and what is open

Closed: the specification and interface description, the design review
table, the bit-exact model and its self-checks, the full-size RTL of both
levels at list depth 3 (frozen, see the specification's RTL freeze section),
the self-checking bench (all runs pass, 40 Mb/s sustained, 100% of lines),
the partition from synthesis to a routed, filled GDS with its views and a
recorded sign-off run (run 20, open as listed below), the partition's own
bench at its ports, with which its mutants pass (run 30), the top to GDS
on the taller outline with a whole, recorded sign-off run (run 31, open as
listed below), with setup, hold, output timing, the crossings, the port
registers' skew, capacitance, IR, the grid, the bench on both netlists,
coverage and mutants passing, the four-state reset simulation, the scan
flush on both levels' final netlists, flat timing across both levels in
both modes, the traceback latency and the hierarchy figures on the routed
top, and the project's own checks of the hierarchy (`make
check-flat-timing`, `check-traceback`, `check-hierarchy`).

Open, with figures in `signoff/pending` and the runs:

- the partition's sign-off misses (run 20): setup -0.1012 ns at ss on the
  clock-gate enables from `rst_n`, 23 pins over the slew limit (worst 1.631
  ns at antenna diodes) and one over the capacitance limit, all on one net.
  The ECO stage (commit `35d2d49`) extracts the wires itself, sizes the
  enables' NAND gates (+0.30 and +0.28 ns in its own view), repairs slew
  20% inside the limit, keeps the port buffers except those on nets over a
  limit, and routes every net again. Run 26 of it routed clean but its
  database was lost; run 28 stood at 280 markers after 13 iterations and
  4 h 40 min, short of the time it needed, and was stopped; its
  convergence moves with a few cells of the repair, so the stage needs six
  hours or more of machine time to itself;
- the top (run 31): the global route stage now spreads the cells of its
  last slew repair, which had packed the west arm's patch of run 27's
  markers. The route stands at 131 markers after twelve iterations (run
  27: 165), 20 in the west arm and 111 among the traceback's cells in the
  south arm. Sign-off is open on routing (122 rule items, 38 shorts; run
  27: 159 and 63), antenna (451 nets; 480), DRC (28 items; 33), LVS (14
  shorts; 20), slew at ss (167 pins, worst 1.353 ns; 126 pins, 1.395 ns),
  clock slew at tt (4 pins at 170.67 ps, under one overloaded level-4 clock
  net in the south arm) and levels, which waits for the partition's PASS.
  An ECO on the routed top (run 29) showed that the router cannot read back
  the route stage's wires from the saved database (DRT-1010), so an ECO
  there must route every net again, and its reroute at six threads
  converged too slowly to finish;
- the top's registers on partition paths reach their clock 652 ps before
  the partitions' registers at ss (run 31; run 24: 392 ps after), since the
  partition view's clock tree path (2.180 ns at ss) is 0.49 ns shorter than
  the port registers' mean insertion in the partition's own sign-off data;
  setup and hold pass in flat timing across both levels;
- `make signoff` from a clean checkout has not been run end to end: the
  partition's route and ECO stages take six hours or more together and the
  top to GDS about three, so the levels were built stage by stage across
  sessions (runs 17 to 31);
- the floorplan check (`make lvd-check`) fails its bounding box, notch and
  spine arm items against the plan's outline, since the arms and channel
  grew to route (runs 10 to 19);
- the die outline for locking as `die_area_um2`: the flow builds a bounding
  box of 3,049.8 x 2,842.4 um (8.67 mm2), 6.35 mm2 inside the L (runs 19,
  22, 24, 27 and 31), routed to 131 markers (run 31) but not yet clean.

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
