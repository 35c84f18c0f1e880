Run 36: a trial ECO on the top's routed DEF
===========================================

Run 33 left the top open on a clock slew at tt under one repeater, one SRAM
output over its capacitance limit, 111 pins over the slew limit at ss on
the partitions' list nets and 517 nets over an antenna ratio, among them
the two tie nets to the partitions' ``part_index`` pins. This run tries the
partition's ECO method on the top: a new stage, ``flow/lvd/eco.tcl``
(``make lvd-eco``), reads run 33's route stage DEF with the partition's
final views and routes only what it changes, with
``flow/common/eco_detail_route.tcl``. The tries ran at six threads beside
the partition's runs 35 to 35c, the first on run 20's partition views and
the others on run 35's.

Edits
-----

- A tie cell (``conb_1``) beside each of the eight ``part_index`` pins, in
  place of the two shared tie cells and their diode.
- A ``clkbuf_16`` halfway down ``net14015``, which runs from ``wire14019``
  (``buf_12``) 440 um south to ``clkbuf_leaf_193`` and ``clkbuf_leaf_194``:
  0.197 pF on the buffer, 0.171 pF of it wire, 221.93 ps at tt.
- A ``buf_2`` beside every SRAM output whose net carries over 90% of the
  SRAM view's 27.56 fF (``u_bank6``'s ``dout1[1]``: 27.8 fF of wire).
- Hold repair at the flow's 0.05 ns margin on the extracted wires.

Tries
-----

36a. With a ``buf_8`` beside each partition output whose list net was over
0.9 ns at ss (61 nets), design repair at 10% margins (31 cells resized)
and antenna rounds after the route. Its extraction, read in the DEF
session, had lost most of the top's nets: a layout read from a DEF is flat,
its names carry the hierarchy's slashes (``u_front_end/u_symbol_fifo/_0816_``),
and the SPEF reader split them at its divider and found nothing
(``STA-1650``). The hold repair so saw 68 endpoints under its margin and
put in 61 buffers: 162 new or resized cells, 1,354 cells free to move and
371 nets to route. The router stopped twice with ``DRT-1231`` (a pin
without an access point: ``u_bank6/write_data[19]``'s and
``u_bank4/rd_data[15]``'s ``RESET_B``, on reset nets the ECO had not
touched); ``eco_detail_route`` now destroys such a net's wires and starts
again. The route then stood at 8,269 markers after its first iteration
and 8,247 after its fifteenth (2,525 met1 and 3,162 met2 shorts), and was
stopped.

36b. The SPEF read from a copy that declares another divider, with the
timer's divider set to it while it reads (``read_spef_flat``; the stage
stops if any name is not found), and only the four edits above: 12 new
cells, 54 cells free, 16 nets, two hold buffers. The same two ``DRT-1231``
stops and restarts; the route then went 215, 111 and 113 markers and
stayed at 113 to iteration 20 (82 shorts, 26 spacing). A marker round on
every net of the cells within 3 um of a marker would have taken 1,400 nets.

36c. As 36b on run 35's partition views, with up to three rounds on the
nets named in the markers alone (38 nets): the first two came back to the
same 113 markers, and the third was stopped. The markers lie between the
new nets and old ones whose wires the router kept: the split clock net on
a VSS strap on met5 beside ``wire14019``, the clock net against
``net11649``'s met2 at x 793.66 um at four places 48.3 um apart, the SRAM
output buffer's net against its neighbours, and two nets of the candidate
buffer (``candidates[569]`` and ``_1824_``).

Result
------

The router does not clear the markers between the top's new nets and the
wires it keeps from the DEF, where the partition's ECO (runs 34 and 35)
converged. The stage stays in the repository as ``make lvd-eco``, outside
``lvd-final`` and the sign-off, which read the route stage's database as in
run 33. The clock slew, the SRAM output's capacitance, the list nets' slew
and the antennas stay open. What the trial settled: the divider copy for a
flat layout's SPEF, the restart after ``DRT-1231``, and that the markers
are not among the nets the rounds rip up, since ripping those up changes
nothing.
