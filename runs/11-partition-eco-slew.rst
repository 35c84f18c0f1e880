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
nets started from 4,296 violations and came down to 2 by the eighth
iteration, where it stayed for at least six more at about four minutes an
iteration. The run had not finished when this record was written, so the
database, its GDS, its views and a sign-off run of it are still to come,
and run 08 stands as the partition's sign-off figures.

If the last two violations stay, the next step is to read them in the
router's report and give the input buffers there a position one row further
in, or to upsize in place without moving them.
