Run 54: the top routed on the partition views of run 53, and antennas on the merged GDS
=======================================================================================

Partition: antenna measure on its own GDS
-----------------------------------------

``make check-antenna-gds`` (``scripts/antenna_gds.py``) extracts a GDS flat
with Magic and the kit's antenna rules and runs its ``antennacheck``. On the
partition's GDS alone (``--top lvd_acs``, the partition of runs 50 to 53)
it reported 77 gates over their limit in 7 min (61 on met3, 15 on met2, 1
on met1), worst 1,660 against 400 on met3 at ``candidate[395]``; the
sign-off antenna check (``signoff run signoff/lvd_acs.toml --only
antenna``) read 73 nets on the same layout, among them ``net1334`` into
``candidate[395]/D`` at 1,574 on met3. A run without a GDS stopped with
status 2. A trial that kept the SRAMs in stood at 1,500 analyzed gates
after ten minutes inside one SRAM, so the check clears them.

Partition: antenna ECO trial
----------------------------

``flow/lvd/eco_antenna.tcl`` in a copy that opens the partition (one
thread, outside the build): fillers out, every cell locked,
``repair_antennas`` with one iteration at a margin of 10%, detailed
placement of the new diodes only, an incremental global route, and
detailed route to iteration 8. ``repair_antennas`` found 86 violations on
the detailed routes and put in 87 diodes; it destroyed those nets' wires
itself. The sign-off kind of check (``check_antennas``) then found 1 net
over a ratio (``net1423``, 614 against 400), against 73 before. The
router started again from 2,342 markers and ended at 1,009 after
iteration 8, against the route's 593; the eight iterations took 1 h 13 min
at one thread. The trial's database was not taken into the flow.

Top: detailed route to its end
------------------------------

``make lvd-final`` at commit ``5ea7260`` went on from run 53's global
route (fourteen threads). The route repeated run 53's counts to its
iteration 14 and ended with 347 markers after iteration 24, in 4 h 5 min
(stage time 14,692 s, 4.4 GB); route_clean took no marker round (421 nets
at the markers)::

   iteration     15    16     17    18    19    20    21    22    23    24
   run 54       803   800  2,455   667   447   434   417   355   355   347
   run 52       424   334    953   555   377   377   377   298   298   295

.. image:: img/lvd_route_54.png
   :width: 600

The route stage's ``check_antennas`` found 459 nets (481 pins) over a
ratio, against 397 nets in run 52. Of the 481 pins, 192 are partition
inputs and 289 the top's cells. The present view gives a partition input
only the gate area left after the partition's own metal, so the top now
sees nets across the edge that run 52's view passed; the worst is
``u_acs2/list_lo[53]``, 5,533.5 on met4 against 400. The worst at a top
cell is ``place9949/A``, 3,446.9 on met3. The global route had left 34
violations (run 53); the detailed route's wires break the rest, and the
stage takes no antenna round.

Sign-off, by check
------------------

``signoff run signoff/lvd.toml --only antenna`` on this layout: OPEN, 459
nets break an antenna rule (first listed ``bm_data[6]`` on met3 at
``spine_mouth_buffer14212/A``, 1,146.29 against 400).

``signoff run signoff/lvd.toml --only routing,slack,electrical``: slack
PASS (45 of 45; setup +1.147 ns at ss, hold +0.084 ns at ff); electrical
OPEN, 12 pins over the 1 ns slew limit at ss in each mode, worst 1.006 ns
at ``ANTENNA_5014`` and ``ANTENNA_5016``; routing FAIL, 111 shorts between
nets and the router's items in the traceback's tracers (46 met1 and 38
met2 spacing, 4 met3 spacing, 137 met1, 84 met2, 4 met3 and 2 met4
shorts), where run 52's via cut short and met4 spacing item are gone. The
pending list follows these figures. The rest of sign-off was not run on this layout.

``signoff run signoff/lvd.toml --only drc,lvs``: DRC FAIL, 237 items
(172 ``m1.2``, 51 ``m2.2``, 7 ``m3.2``, 2 ``m2.7`` in the traceback's
tracers, and the partition's own 3 ``m1.7`` and 2 ``m2.1``), where run 52's
``m1.1``, ``m4.2``, ``via.1a`` and ``via.1a_a`` items are gone; LVS OPEN, 18
shorts in the extracted netlist from the router's shorts, and the
partition not shown clean inside (its own sign-off fails). DRC took
1,082 s and LVS 535 s.

Top: antenna measure on the merged GDS
--------------------------------------

``make check-antenna-gds`` on this layout, with the SRAMs cleared, had
extracted the top and analyzed 200 gates after about 80 minutes of its
antenna pass, and was stopped without a result. As written, the measure
does not serve the top in bounded time; it has no figure for the top.
