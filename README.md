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

![lvd routed](runs/img/lvd_route_24.png)

The top `lvd` after the router's twelfth iteration (run 24): the four
partition copies around the spine, the eight banks in two rows with the
crossbar fence between them, and the front end and output logic in the
strips beside the banks. 3.05 x 2.84 mm bounding box; the route is not yet
clean (1,554 markers, all in the spine's west arm).

## Targets and results

Figures come from the runs named in each row. The partition's come from its
run 20 (the ECO stage of commit `400d6bd` on run 17's routed database),
with a recorded sign-off run; run 21 (commit `fc898b7`) found a two-cell
sizing that clears its misses but could not route it in, and run 23 (ECO
stage of commit `5c6056f`, which now extracts and sizes before its
reroute) was stopped in its detailed route. The top's come from run 24:
the flow of commit `b52807c` from synthesis on run 20's partition views,
routed to the router's twelfth iteration, merged with run 20's partition
GDS, with a whole, recorded sign-off run (SDC of commit `f01c2a7`) and the
measurements across the levels on both levels' sign-off data. Nothing is
signed off. The partition's sign-off run is open on slack and the
electrical limits, and on its mutant control draw (a 'tool:' row); the
top's fails on its unfinished route, on one clock slew and on slew at ss,
as `signoff/pending` lists.

| target | specification | measured | run |
| --- | --- | --- | --- |
| decoded throughput | at least 40 Mb/s | 40.00 Mb/s (bench `workload`) | 02, 15 |
| bench on RTL, and on the partition's netlists | all pass | 11 of 11 runs; partition gate-level 22 of 22 items | 02, 15 |
| coverage of lines and branches | 90% | top 100% and 99.6%, partition 100% and 100% | CI, 15 |
| mutants caught, top (all / control) | 85% / 70% | 27 of 30 / 19 of 20 | 02 |
| mutants caught, partition (all / control) | 85% / 70% | 27 of 30 / 18 of 20; control 13 of 20 in run 20 and again in a retry on the same RTL (the draw varies, see `signoff/pending`) | 15, 20 |
| partition cells at first synthesis | nearest 16,000 over depths 2 to 4 | 14,986 at depth 3 | 01 |
| partition setup at ss, 5% OCV, 0.4 ns uncertainty | at least 0 | -0.1012 ns on 2 endpoints (clock-gate enables from `rst_n`; open); +0.183 ns with run 21's sizing in the ECO's own extraction, not routed | 20, 21 |
| partition hold at ff | at least 0 | +0.082 ns | 20 |
| partition slew and capacitance | within the limits | 23 pins over 1.5 ns (worst 1.631 ns, at antenna diodes) and 1 over the capacitance limit at ss, all on one net (open); run 15 read 2,095 and 179 | 20 |
| partition DRC, LVS, antennas, routing | clean | 0 DRC, LVS clean, no antenna violation, sign-off routing check clean; the router's own report keeps one met1 short against a VSS rail | 20 |
| partition static IR drop | 1.0% | sign-off `ir` passes (0.017% in run 15) | 15, 20 |
| partition utilization | 50% at the start | 49.4% at the floorplan, 61% routed | 06, 15 |
| partition port registers against their mean clock arrival | within 300 ps | 224 ps at ss | 08 |
| top global route | no overflow, none at the spine | none in run 24; 218 in run 25, with the arm's repeaters left to the placer, at the partitions' corner pins (open; run 19: 490, run 18: 1,186) | 24, 25 |
| top detailed route | no violations | 1,554 markers after iteration 12, all in the spine's west arm; sign-off routing 1,480 rule items and 682 shorts between nets, DRC 169, LVS 27 shorts, antenna 421 nets (open); run 22: 1,460 markers, 1,406 items, DRC 250, LVS 49 shorts and 77 wires at SRAM edges | 24 |
| top setup at ss and hold at ff | at least 0 | +0.201 ns (`m_axis_tready` to the output stage's byte counter) and +0.013 ns, sign-off on the routed top; run 22: -2.933 ns and +0.062 ns | 24 |
| top registers against the partitions' own insertion delay | balanced | the top's registers on partition paths 392 ps after the partitions' registers at ss, 100 ps at ff (routed; open); run 22: 14 and 15 ps | 24 |
| top logic regions' utilization | 46% at the start | 45.9 to 46.0% at the floorplan; routed 51.7% (crossbar), 52.8% (front end), 53.3% (output ring), banks' regions 45.4 to 67.2% | 24 |
| top static IR drop | 2.0% | sign-off `ir` passes; 0.37% (VDD) and 0.40% (VSS) at the partition pins, 0.49% worst at `u_bank0`'s SRAM | 24 |
| partition clock pins' spread | within 100 ps | 187 ps at ss (`u_acs2` early; open), 84 ps at ff (routed top); run 22: 58 and 26 ps | 24 |
| traceback read latency at the farthest bank | four cycles | four cycles at every bank; farthest `u_bank7`, 2,120 um, +6.951 ns on the address flight at ss (routed, extracted) | 24 |
| flat timing across both levels | at least 0 | func +0.413 ns at ss and +0.013 ns at ff; worst crossing between partitions +5.222 ns setup at ss and +0.498 ns hold at ff; shift passes at ss and ff | 24 |
| scan shift through every chain | every bit | partition final netlist 1,384 bits; top routed netlist 7,676 bits in 12 chains | 08, 24 |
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
registers' skew, capacitance and IR passing, the four-state reset
simulation, the scan flush on both levels' final netlists, flat timing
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
  south edge (a repeat of the repair alone), so the next ECO keeps those
  buffers' sizes and moves and takes the margins elsewhere. The mutant
  control draw read 13 of 20 (70% needed) in run 20 and again in a retry,
  on the RTL that read 18 in run 15; it varies between runs on the same
  files ('tool:' row);
- the top (run 24): cells that no fence held had kept the global
  placement's places beside fenced cells that had moved (1,917 of them
  outside the fence they serve in run 22, the output path's two buffers
  500 um away); they now follow their nets, and a root buffer sits at each
  clock port. Its global route has no overflow and its route took 2 h 14 min
  (run 22: 4 h 36 min), but the route stops at the router's iteration 12
  with 1,554 markers, all in the spine's west arm, where 379 repeaters of
  the partitions' nets and 1,173 antenna diodes sit in one 150 x 70 um
  patch. Its sign-off run fails routing, DRC, LVS and antenna on that patch;
  the clock slew at tt on five register clock pins hung on an upper tree
  level (354.64 ps against 150); slew at ss on 785 pins (none at tt or ff);
  and levels, since the partition is not yet signed off. The patch was of
  the flow's own making: its relocation had moved the placer's repeaters
  between P0's and P2's pins to one midpoint. Run 25 (the flow of commit
  `cbb2c9b`, unchanged since) leaves them to the placer: the patch is gone, but
  the global route overflows again by 218, at the partitions' corner pins
  beside the spine's centre; it has not been routed. Those repeaters need
  places spread along the arm;
- `make check-hierarchy` misses the partition clock pins' spread (187 ps at
  ss against 100), and the top's registers on partition paths reach their
  clock 392 ps after the partitions' registers at ss (run 24);
- `make signoff` from a clean checkout has not been run end to end: the
  partition's route and ECO stages take about six hours together and the
  top to GDS about three, so the levels were built stage by stage across
  sessions (runs 17 to 24);
- the floorplan check (`make lvd-check`) fails its bounding box, notch and
  spine arm items against the plan's outline, since the arms and channel
  grew to route (runs 10 to 19);
- the die outline for locking as `die_area_um2`: the flow builds a bounding
  box of 3,049.8 x 2,842.4 um (8.67 mm2), 6.35 mm2 inside the L (runs 19,
  22 and 24), routed to 1,554 markers but not yet clean.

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
