Run 11: partition ECO for the slew and clock-gate misses
========================================================

Run 08 left two kinds of miss in the routed partition: the slew and
capacitance of the list input nets, and the clock-gate enable from
``rst_n``. The ECO stage was changed to repair slew and capacitance first,
then setup to a margin of 0.25 ns, since the flow's own extraction had read
the gate enable 0.18 ns better than sign-off, and then hold. It ran at eight
threads on the routed database of run 06.

Repair on the extracted database::

   [INFO RSZ-0034] Found 191 slew violations.
   [INFO RSZ-0036] Found 7 capacitance violations.
   [INFO RSZ-0039] Resized 186 instances.
   [INFO RSZ-0038] Inserted 6 buffers in 193 nets.
   setup repair: 3 cells upsized, worst slack +0.161 ns in the flow's view
   [INFO RSZ-0033] No hold violations found.
   eco: 195 new or changed cells on 398 nets, 392 wires destroyed

Most of the resized cells are the list input buffers, which sit in the rows
behind the pin edges where met2 is most crowded. Detailed routing of the 398
nets started from 4,296 violations, came down to 2 by the eighth iteration
and ended there after the fourteenth, at about four minutes an iteration::

   violation type: Metal Spacing
           srcs: net:_00032_ net:_07847_
           bbox = (428.8050, 357.6250) - (429.0350, 357.7350) on Layer met1
   violation type: Cut Spacing
           srcs: net:_00032_ net:_07847_
           bbox = (428.8650, 357.5950) - (428.9750, 357.7650) on Layer mcon

The antenna check after it found two nets, whose repair (20 diodes) started
another detailed route. That route had not finished when this record was
written, so the database, its GDS, its views and a sign-off run of it are
still to come, and run 08 stands as the partition's sign-off figures.

The two markers lie between two nets at one mcon, 45 um inside the east
edge. If they stay, the next step is to destroy both nets' wires and route
them again, as the ECO notes of the sign-off command advise for a stuck
patch.
