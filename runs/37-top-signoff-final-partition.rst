Run 37: the top signed off with the partition's run 35c
=======================================================

Run 33's routed top, unchanged, merged with run 35c's partition GDS
(``make lvd-gds`` with the stages before it on run 20's views, as built),
and signed off with run 35c's partition views, then measured across the
levels. The merged GDS: ``img/lvd_gds_37.png``.

First try
---------

The top's sign-off (``signoff run signoff/lvd.toml -j 10 --record``) was
started beside a second sign-off run of the partition, which empties the
partition's sign-off folder when it starts. The top's run found no
partition report: LVS gave an error, ``inside/lvd_acs: nothing shows that
this macro is clean``, and levels ``no run of its own has judged this
GDS``, and the partitions' power was left out of the top's figure (111.75
mW, where run 33 read 148.24). Its layout, parasitics and every other check
are those of the second try; its data, copied aside, fed the flat timing,
traceback and scan checks below, which read no power.

Sign-off
--------

The second try, run alone, whole and recorded, gave SIGNOFF OPEN, 26 checks
passing (LVS among them, and power at 148.33 mW), open on antenna, clocks,
electrical and levels; against run 33::

   check        run 33 (run 20's partition)        run 37 (run 35c's partition)
   slack        pass, +1.376 / +0.040 ns           pass, +1.376 / +0.040 ns
   antenna      517 nets                           517 nets
   slew at ss   111 pins, worst 1.293 ns           112 pins, worst 1.292 ns
   capacitance  u_bank6's SRAM dout1[1], 30.11 fF  the same
   clock slew   5 pins, 221.93 ps at tt            the same
   levels       the partition not PASS             the partition OPEN (run 35c)

Measurements across the levels
------------------------------

``make check-measure`` and ``make check-scan-lvd`` on the first try's data
and the partition's second sign-off run, ``make check-scan-lvd_acs`` on the
partition's, and ``make check-hierarchy`` again on the second try's data,
since its IR figures read the power (the first try's put 0.09% at the
partition pins)::

   flat timing, func   setup +0.103 ns at ss (inside a partition, as alone), hold +0.040 ns at ff
   worst crossing      +5.525 ns setup at ss (u_acs1/list_out[376] -> u_acs2/candidate[808]),
                       +0.562 ns hold at ff (u_acs3/list_out[415] -> u_acs1/candidate[847])
   flat timing, shift  pass at ss and ff
   traceback           four cycles at every bank; farthest u_bank7, 2,105 um; least
                       address-flight slack +6.815 ns at u_bank3 at ss
   clock               partition clock pins spread 31 ps at ss, 14 ps at ff; port registers
                       within 230 ps and 105 ps of their mean; the top's registers on
                       partition paths 717 ps before the partitions' registers at ss
   IR drop             0.37% (VDD) and 0.40% (VSS) at the partition pins, 0.02% inside,
                       0.39% and 0.42% in all
   scan                partition 1,384 bits in 2 chains; top 7,676 bits in 12 chains
