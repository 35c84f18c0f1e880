Run 10: top on the routed partition's views, and the checks across levels
=========================================================================

The top's flow was rerun from the floorplan with the views of the routed
partition (run 08's database) in place of the placed ones, through its clock
tree and global route, at six threads. The project's own checks across the
levels then ran on the top's clock tree database with parasitics estimated
from placement, and on the partition's sign-off run (run 08) with its
extracted SPEF. Every top figure here is therefore an estimate.

Clock tree
----------

The routed view gives the partition a clock tree path of 2.163 ns, so the
tree now clocks the partition pins that much ahead of the top's registers::

   partition view clock tree path 2.163 ns, balanced to 2.163 ns, 3 delay cells
   ss: mean register arrival clk 4.978 ns, ring_clk 5.262 ns
     u_acs0/clk ... u_acs3/clk   2.788 to 2.789 ns

On estimated wires, ``make check-hierarchy`` reads the pins 1 ps apart
(limit 100 ps), the partition's 1,364 port registers within 224 ps of their
mean at ss (limit 300 ps), and the 219 top registers on partition paths
327 ps ahead of the partitions' registers at ss and 100 ps at ff.

Global route
------------

The global route overflows by 2,967 (519 / 525 / 1,102 / 415 / 406 on met1
to met5), against 2,286 on the placed views in run 09. Antenna repair on it
was stopped unfinished, so there is no post-route timing.

.. image:: img/lvd_grt_congestion.png

The congestion map (red is full) has its worst cells in the spine's
horizontal arm between the partition pairs and at the spine centre, where
both arms' list buses meet the decision wires on their way south, then in
the centre of the channel between the bank rows around the crossbar core,
and in the gaps between banks. The notch and the macros show as full since
they have no routing capacity for the top's cells.

Flat timing
-----------

``make check-flat-timing`` links the top's netlist with the partition's
final netlist in all four copies and reads each copy's SPEF by instance
path (2 of the partition's pins unannotated per copy, 541 of the top's).

=========================  ===========  ===========  ==============
mode, corner               setup WNS    hold WNS     worst crossing
=========================  ===========  ===========  ==============
func, ss                   +0.238 ns    +0.418 ns    +4.831 ns setup
func, ff                   -            +0.042 ns    +0.524 ns hold
shift, ss                  -1.522 ns    +0.418 ns    +42.33 ns setup
shift, ff                  -            +0.042 ns    +0.524 ns hold
=========================  ===========  ===========  ==============

The worst crossing between partitions is ``u_acs1/list_out[257]`` to
``u_acs2/candidate[689]`` at +4.831 ns of setup, and
``u_acs3/list_out[415]`` to ``u_acs1/candidate[847]`` at +0.524 ns of hold
at ff. Flat, the partition's own worst path (+0.238 ns inside each copy)
is better than in its sign-off run (-0.074 ns), since ``rst_n`` really
comes from the top's reset synchronizer rather than at the 6.0 ns budget.

The shift-mode miss is the top's own constraint. In test mode ``rst_n``
passes the reset synchronizer straight to the partitions, and the 10 ns
``set_max_delay`` that bounds its flight in the functional mode then covers
the whole path into each partition's clock-gate enables::

   10.00   10.00   max_delay
   -0.71    9.29   library setup time
          -10.81   data arrival time
           -1.52   slack (VIOLATED)

786 endpoints miss in that mode. The shift mode's SDC now bounds ``rst_n``
by 40 ns, inside one 50 ns shift cycle, since the tester changes it only
between shift bursts. Flat timing in shift mode at ss then reads +0.598 ns
(worst ``ring_rst_n`` to a ring register's reset), on the same estimated
wires.

Traceback read
--------------

``make check-traceback`` traces each bank's read from the row address
register through the SRAM to the tracer registers: five register edges, four
cycles, at every bank. The farthest bank is ``u_bank7``, 2,276 um from the
row address register, with +7.216 ns of setup on the address flight at ss and
+0.759 ns of hold at ff. The least address-flight slack is at ``u_bank2``
(+7.021 ns). The least slack of any stage is the bank-to-crossbar hold at ff,
+0.112 ns at ``u_bank0``.

Hierarchy
---------

The partition starts at 49.4% (45.4% at synthesis) and ends at 55.5% of
logic cells over its core. The top's regions start at 45.9 to 46.0% and end
at 43.3 to 52.6%. The IR split was not measured: the top has no sign-off
run, and the check fails on the missing drop report, as it should.

Checks seen to fail
-------------------

Each own check was run once on a bad input. Flat timing fails with the
top's SPEF given as the partition's (17,903 pins unannotated), with a missing
SPEF, and with a copy path that is not a hierarchical instance. The
traceback check fails with a limit of three cycles and with an end pattern
that reaches no tracer. The hierarchy check fails with a pin-spread limit of
5 ps, and on a top database given as the partition's. The scan flush fails
with two chain links swapped, an SCD moved to the D net, a scan enable moved
to another net, and a chain ending on a synchronizer's first stage. The
reset simulation fails with the reset of ``m_axis_tvalid`` removed.
