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

![lvd_acs routed](runs/img/lvd_acs_eco_34.png)

The partition `lvd_acs` after its ECO (run 34d): 474 um square, list-bus
pins on its own east and south edges, met4 straps, two scan chains.

![lvd routed](runs/img/lvd_route_33.png)

The routed top `lvd` (run 33): the four partition copies around the spine,
the eight banks in two rows with the crossbar fence between them, and the
front end and output logic in the strips beside the banks. 3.05 x 2.84 mm
bounding box; the router ended without a marker at its 22nd iteration.

## Targets and results

Figures come from the runs named in each row. The partition's come from
run 34d: the route stage of run 17, unchanged, and the ECO stage of commit
`e91147a`, which reads the route's DEF, sizes ten listed cells, repairs
hold and routes the changed nets again (the stage that ran differs from
that commit's in one comment), with a whole, recorded sign-off run. The top's come from run 33: the flow of commit
`8976e67` on run 20's partition views, routed to no marker and merged with
run 20's partition GDS, with a whole, recorded sign-off run and the
measurements across the levels on its sign-off data and run 20's partition
sign-off data. Nothing is signed off. The partition's run 34d is open, every
failure on the pending list: 48 open nets that its ECO left (routing, LVS,
parasitics), supply pins that the ECO left unconnected in its database
(grid, and IR, which cannot run), hold at one list input, and slew and one
capacitance. The top's run 33 is open on antennas, a clock slew at tt,
slew and one capacitance at ss and the partition's verdict, as
`signoff/pending` lists.

| target | specification | measured | run |
| --- | --- | --- | --- |
| decoded throughput | at least 40 Mb/s | 40.00 Mb/s (bench `workload`) | 02, 15 |
| bench on RTL, and on the partition's netlists | all pass | 11 of 11 runs; partition gate-level 22 of 22 items | 02, 15 |
| coverage of lines and branches | 90% | top 100% and 99.6%, partition 100% and 100% | CI, 15 |
| mutants caught, top (all / control) | 85% / 70% | 27 of 30 / 19 of 20 | 02 |
| mutants caught, partition (all / control) | 85% / 70% | 29 of 30 / 14 of 20 with the partition's own bench (`tb/lvd_acs_tb.sv`); 27 of 30 / 13 of 20 with the top's bench alone | 30 |
| partition cells at first synthesis | nearest 16,000 over depths 2 to 4 | 14,986 at depth 3 | 01 |
| partition setup at ss, 5% OCV, 0.4 ns uncertainty | at least 0 | +0.251 ns; run 20: -0.1012 ns on the clock-gate enables from `rst_n` | 34d, 20 |
| partition hold at ff | at least 0 | -0.0711 ns at ff and -0.0787 ns at tt, list_hi[71] to candidate[503], whose input buffer the ECO sized for slew (open); run 20: +0.082 ns | 34d, 20 |
| partition slew and capacitance | within the limits | 19 pins over 1.5 ns (worst 1.514 ns) and 1 over the capacitance limit at ss (open); run 20: 23 pins, worst 1.631 ns, and 1 | 34d, 20 |
| partition DRC, LVS, antennas, routing | clean | 0 DRC, no antenna violation; 48 open nets in the routing and LVS checks (open); run 20: all clean | 34d, 20 |
| partition static IR drop | 1.0% | the check cannot run on run 34d (supply pins of the ECO's cells on no net); run 20 passed (0.017% in run 15) | 34d, 15 |
| partition utilization | 50% at the start | 49.4% at the floorplan, 61% routed | 06, 15 |
| partition port registers against their mean clock arrival | within 300 ps | 224 ps at ss | 08 |
| top global route | no overflow, none at the spine | one track in run 33 (none in run 31), with the partitions' repeaters and the late repair's cells spread; run 25: 218, run 19: 490 | 33 |
| top detailed route | no violations | no marker at the router's iteration 22; sign-off routing, DRC and LVS pass; antenna 517 nets (open); run 31: 131 markers at iteration 12, 122 items, DRC 28, LVS 14 shorts, antenna 451 | 33 |
| top setup at ss and hold at ff | at least 0 | +1.376 ns and +0.040 ns (sign-off on the routed top); run 31: +1.436 ns and +0.026 ns | 33 |
| top registers against the partitions' own insertion delay | balanced | the top's registers on partition paths 669 ps before the partitions' registers at ss, 200 ps at ff (routed; open); the tree balances to the partition view's clock tree path (2.180 ns), 0.49 ns short of the port registers' mean insertion in the partition's sign-off data (2.666 ns); run 31: 652 ps before, run 24: 392 ps after | 33 |
| top logic regions' utilization | 46% at the start | 45.9 to 46.0% at the floorplan; routed 52.0% (crossbar), 53.3% (front end), 55.3% (output ring), banks' regions 45.7 to 70.0% | 33 |
| top static IR drop | 2.0% | sign-off `ir` passes; 0.37% (VDD) and 0.40% (VSS) at the partition pins, 0.49% worst at `u_bank0`'s SRAM | 33 |
| partition clock pins' spread | within 100 ps | 30 ps at ss, 14 ps at ff (routed top, a leg per pin); run 31: 14 and 5 ps | 33 |
| traceback read latency at the farthest bank | four cycles | four cycles at every bank; farthest `u_bank7`, 2,105 um; least address-flight slack +6.815 ns at `u_bank3` at ss (routed, extracted) | 33 |
| flat timing across both levels | at least 0 | func +0.414 ns at ss and +0.040 ns at ff; worst crossing between partitions +5.435 ns setup at ss and +0.563 ns hold at ff; shift passes at ss and ff (run 20's partition) | 33 |
| scan shift through every chain | every bit | partition final netlist 1,384 bits; top routed netlist 7,676 bits in 12 chains | 08, 33 |
| four-state reset simulation | no control output unknown | pass | CI |

## What is closed and what is open

Closed: the specification and interface description, the design review
table, the bit-exact model and its self-checks, the full-size RTL of both
levels at list depth 3 (frozen, see the specification's RTL freeze section),
the self-checking bench (all runs pass, 40 Mb/s sustained, 100% of lines),
the partition from synthesis to a routed, filled GDS with its views and a
recorded sign-off run (run 34d, open as listed below), the partition's
own bench at its ports, with which its mutants pass (runs 30 and 34d), the
top to GDS on the taller outline, routed without a marker, with a whole,
recorded sign-off run (run 33, open as listed below), with setup, hold,
routing, DRC, LVS, output timing, the crossings, the port registers' skew,
IR, the grid, the bench on both netlists, coverage and mutants passing, the
four-state reset simulation, the scan flush on both levels' final
netlists, flat timing across both levels in both modes, the traceback
latency and the hierarchy figures on the routed top, and the project's own
checks of the hierarchy (`make check-flat-timing`, `check-traceback`,
`check-hierarchy`).

Open, with figures in `signoff/pending` and the runs:

- the partition (run 34d, open). Its ECO stage now reads the route
  stage's DEF, whose wires the router takes up where it refused them from
  the saved database (DRT-1010), and routes only the changed nets: 40
  minutes where the full reroute of runs 20 to 28 took five to six hours. Setup
  passes (+0.251 ns; run 20: -0.1012 ns). It is open on 48 nets that
  carry no wire at all (routing, LVS, parasitics): the ECO destroyed their
  wires and the router, which counts no marker for an unrouted net, did not
  route them again; on 69,948 supply pins left on no net in the database,
  since the DEF carries no global connection rules (grid, and IR, which
  cannot run); on hold, -0.0787 ns at one list input whose buffer it sized
  for slew, which its hold repair on placement parasitics did not see; and
  on slew (19 pins, worst 1.514 ns) and one capacitance (199.4 fF against
  198.7). Next: guides from a global route for every net whose wires the
  ECO destroys, the global connection rules, and the sizing and hold repair
  on the DEF-read wires extracted in the ECO's own session;
- the top (run 33), routed without a marker at the router's 22nd
  iteration: antenna (517 nets, 282 of them at partition pins, the worst
  on the tie nets to the partitions' `part_index` pins), clock slew at tt
  (5 pins at 221.93 ps, under a repeater that the clock wire repair put on
  a leaf net before u_bank4's SRAM joined it), slew at ss (111 pins, worst
  1.293 ns, on the partitions' list nets), one SRAM output's capacitance
  (30.11 fF against 27.56) and levels, which waits for the partition's
  PASS. Run 33 read run 20's partition views and GDS;
- the top's registers on partition paths reach their clock 669 ps before
  the partitions' registers at ss (run 33; run 24: 392 ps after), since the
  partition view's clock tree path (2.180 ns at ss) is 0.49 ns shorter than
  the port registers' mean insertion in the partition's own sign-off data;
  setup and hold pass in flat timing across both levels;
- `make signoff` from a clean checkout has not been run end to end: the
  partition's route stage takes three and a half hours and the top to GDS
  about two and a half, so the levels were built stage by stage over
  several runs (runs 17 to 34);
- the floorplan check (`make lvd-check`) fails its bounding box, notch and
  spine arm items against the plan's outline, since the arms and channel
  grew to route (runs 10 to 19);
- the die outline for locking as `die_area_um2`: the flow builds a bounding
  box of 3,049.8 x 2,842.4 um (8.67 mm2), 6.35 mm2 inside the L (runs 19
  to 33), routed without a marker in run 33.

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
