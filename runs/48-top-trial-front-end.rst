Run 48: the mended top through global route, on estimated partition views
=========================================================================

The three configuration mends make each beat carry its frame length and
rate through the input register and the symbol FIFO, so the FIFO's entries
grow from 9 to 21 bits. The front end's fence is sized from its cells at
the floorplan, and the north strip that holds it had overflowed before when
it was crowded (run 12). This trial took the head's top (the RTL and flow of commit
``5530054``) through its global route to see whether the
larger fence places and routes, while the partition's own route (run 47)
was still running.

The partition views were a stand-in written from run 47's global route
database, with wires estimated from the global routes and the same clock
pin transitions as the flow's views. The trial ran at three threads. It is
not a sign-off input, and nothing from it is kept.

Fences
------

Synthesis gives the symbol FIFO 17,509 um2 of cells (the front end's other
units 6,793 um2). At the floorplan::

   fence            cells   cell um2   fence um2   util
   crossbar_core     6620      58385      126972  46.0%
   output_ring       1119      12269       26746  45.9%
   front_end         2932      27606       60058  46.0%

=================  =================  =================
fence              run 42             run 48
=================  =================  =================
``front_end``      266.8 x 136.0 um   441.6 x 136.0 um
``crossbar_core``  541.0 x 233.9 um   542.8 x 233.9 um
``output_ring``    300.8 x 87.0 um    307.3 x 87.0 um
=================  =================  =================

The front end widens about its centre at the notch's inner corner and stays
264 um east of the spine's vertical arm. The core's scan chains came out at
729, 729 and 728 flops and the ring's at 137.

Placement to global route
-------------------------

::

   place: 351 SRAM inputs buffered at the pin
   place: 1900 partition outputs over 0.3 ns buffered at the pin
   balance: on the global routes, partners 4.251 ns, partition pins 1.961 ns, view 2.267 ns, gap 0.022 ns
   Total          2627322        643715           24.50%             0 /  0 /  0

=====================================  ==========
global route                           run 48
=====================================  ==========
overflow                               0
usage                                  24.50%
front end fence, placed                50.1%
setup at ss, functional mode           +1.24 ns
hold at ff, functional mode            +0.11 ns
balance gap on the global routes       +22 ps
=====================================  ==========

.. image:: img/lvd_grt_congestion_48.png
   :width: 600

The flow's own view with ``scan_en`` and ``test_mode`` free read -0.55 ns,
on ``rst_n`` through the reset synchronizer's test-mode bypass to the
partitions' reset pins and to the FIFO's entries at 12.5 ns. That path
exists only in test mode, which sign-off times in ``shift`` at 50 ns.

The larger fence placed and routed globally without overflow, so the
floorplan takes the mended front end as it is. The specification's fence
table now gives these figures. The trial did not route in detail.
