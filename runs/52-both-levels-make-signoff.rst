Run 52: the mended top on run 51's partition, and one recorded make signoff
===========================================================================

The top was built from its synthesis to GDS (``make lvd-final``) on the
views of run 51's partition, with the RTL that carries the three
configuration mends, and both levels then went through one
``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` at commit
``356378b``. The top's stages ran at twelve threads, its detailed route at
fourteen.

Top flow
--------

The first try of the global route stage stopped in the clock balance: the
gap on the global routes was 0.173 ns (partners 4.465 ns, partition pins
1.977 ns, view latency 2.316 ns), the first delay cell was due, and
``insert_buffer`` stopped with EST-0104 (inconsistent parasitics state)
while the global route's parasitics were loaded. Commit ``356378b``
inserts each delay cell on placement estimates and routes its nets by
closing and opening the incremental global route. The stage then tried
each delay cell in turn and removed it, since each overshot the 50 ps
tolerance::

   clkdlybuf4s50_2  gap -0.803 ns
   clkdlybuf4s25_2  gap -0.374 ns
   clkbuf_2         gap -0.060 ns
   clkbuf_1         gap -0.142 ns
   balance: 0 delay cells on the global routes, gap 0.173 ns

Stage times: place 339 s, tree 127 s, global route 533 s, detailed route
11,067 s. The global route left an overflow of 6 tracks. The detailed
router's markers by iteration::

   iteration   0..8     33,696  21,511  19,793  6,387  3,869  3,100  2,508  2,305  2,264
   iteration   9..16     2,218   1,715   1,086    823    731    616    424    334
   iteration  17..24       953     555     377    377    377    298    298    295

The route stage ended at 295 markers with no antenna round (its rule above
1,000 markers did not apply; the stage takes none). Of the 295, 209 are
shorts. They lie in the traceback's tracers, near x 1,765 to 1,780 um and
y 620 to 705 um.

.. image:: img/lvd_route_52.png
   :width: 600

Sign-off
--------

The partition (``signoff run signoff/lvd_acs.toml``): FAIL, 21 checks
passed; failed routing, antenna, drc, lvs, slack and electrical. The
electrical failure is only the two pending rows of run 35c (slew and
capacitance), under which nothing now fails; they are removed. Figures:
setup -0.185 ns at ss, hold +0.082 ns at ff, 14,986 cells from synthesis,
130,172 um2 of cells, 745,733 um of wire, 9.50 mW.

The top (``signoff run signoff/lvd.toml``): failed antenna (397 nets),
electrical (28 pins over the slew limit at ss in each mode, worst
1.046 ns at antenna diodes), routing (103 shorts, 59 met1 and 23 met2
spacing, 1 met4 spacing, 1 cut short) and LVS (15 shorts, and the
partition not shown clean inside). Slack passed all 45 items, and ir,
power, macros, crossings, gatesim, bench, coverage, mutants and the
timing configuration checks passed.

The top's DRC: 176 ``m1.2``, 49 ``m2.2``, 6 ``m1.7``, 2 ``m1.1``, 2
``m4.2``, 3 via items at the traceback's markers, and the partition's own
``m2.1`` and ``m3.2`` items. Its verdict: FAIL, 24 checks passed; failed
routing, drc, lvs and electrical; antenna and levels read OPEN under the
pending rows of the commit judged (run 42's), which the rows of this run
replace.

``signoff/pending`` lists each failing item of both levels with its
figure.

Own checks in the same ``make signoff``: the four-state reset simulation
passed; the scan flush passed on both final netlists (1,384 bits in 2
chains, 7,900 bits in 12 chains); flat timing failed on func setup at ss,
-0.140 ns on ``step_metric[3]`` to ``list_out[337]`` inside each of the
four copies (4 endpoints, -0.560 ns in all), with hold at ff +0.079 ns,
shift passing at both corners, and the top's 219 registers on partition
paths 49 ps after the partitions' registers at ss in ``func`` (45 ps at
ff). The port budgets passed (least slack 0.143 ns, ``u_acs2`` hold at
``scan_out[0]``), the traceback read takes four cycles at every bank
(farthest ``u_bank7``, 2,178 um; least address-flight slack +6.175 ns at
``u_bank3``), and the hierarchy figures passed. The summary line read
``ci: 6 passed, 3 failed``.

``make lvd-check`` on run 52's placement database: floorplan check PASS.

Pin figures for the integration notes
-------------------------------------

``scripts/port_figures.tcl`` timed the top's sign-off database
(``build/signoff/lvd/layout/final.odb``) with the sign-off run's parasitics
and the same views, in ``func`` and ``shift`` at ss, tt and ff, one session
each, and listed the first cells behind every input::

   env PORT_MODE=func PORT_CORNER=ss_100C_1v60 \
       openroad -no_init -exit scripts/port_figures.tcl

Worst slacks by port group (setup at ss, hold at ff): symbol inputs
+3.229 / +0.107 ns, ``m_axis_tready`` +1.465 / +0.343 ns, ``sym_ready``
+3.598 / +0.610 ns, stream outputs +3.598 / +0.367 ns, ring inputs
+20.505 / +0.084 ns, ring outputs +23.027 / +0.361 ns; in ``shift`` the
chain inputs +44.052 / +0.235 ns and outputs +43.714 / +0.450 ns. At the
SRAM pins: read data +2.850 ns setup at ss (``u_bank3``), address
+6.175 ns setup at ss (``u_bank3``), write data +0.112 ns hold at ff
(``u_bank0``). The ``clk`` pin carries 46.2 fF with 0.214 ns of slew at ss.
Ten input nets carry an antenna diode and fifteen start at a hold delay
cell; no port net is among the antenna check's 397 nets.
