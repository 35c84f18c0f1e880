Run 30: the partition's own bench and its mutants
=================================================

The partition's mutant check read 13 of 20 control mutants in run 20, in a
retry on the same files, and again with sign-off 1.6d on the current RTL
(``signoff run signoff/lvd_acs.toml --only mutants``), where 14 are needed.
The pending row had put the shortfall down to the tool, since earlier draws
on the same files had read up to 18. The 1.6d run proved four mutants
equivalent, as run 20 had, and its seven survivors are the bench's to
answer::

   fail control: 65 % (at least 70), 13 of 20 caught (4 others proved equivalent)
   survivor 94 (control): rtl/lvd_acs.sv:53: '!rst_n' stuck at 1, in the logic of add_enable
   survivor 97 (control): rtl/lvd_acs.sv:38: dec_valid is never reset
   survivor 110 (control): rtl/lvd_acs.sv:38: step_merge is never reset
   survivor 113 (control): rtl/lvd_acs.sv:53: add_enable stuck at 1

Diagnosis
---------

The partition is tested only in place, by the top's bench, which may not
reach inside the design (sign-off's ``bench/inside`` item). A lost reset
of ``dec_valid`` shows for less than a cycle after ``rst_n`` falls, since
the register then loads ``step_merge``, which is reset, and the banks'
write enables that ``dec_valid`` drives are reset at the same moment, so no
top port ever shows it. The five survivors on ``add_enable`` only reload the
candidate register at an edge where nothing reads it, and ``step_merge``'s
lost reset is flushed by the 16-cycle minimum reset; none of these changes
a partition port.

Fix
---

``tb/lvd_acs_tb.sv`` drives ``lvd_acs`` alone and checks it at its own
ports, as the interface description's partition ports and step timing
define them: ``dec_valid`` in every cycle (high exactly two cycles after
``step_start``), its clear 1 ns after ``rst_n`` falls, asserted four times
while ``dec_valid`` is high, the start values on ``list_out`` from the
first edge after each reset and after each ``step_last``, and the lists and
decision bits of each step against a small reference of the list ACS. It
runs as an ``[[extra_bench]]`` of the partition's sign-off configuration,
in about 5 ms.

On a copy of the RTL without ``dec_valid``'s reset, the bench stops with::

   BENCH FAIL 2872.9 ns, cycle 230, reset into part 1, part 1: dec_valid still high 1 ns after rst_n fell

Copies with ties going to predecessor 1, a wrong code-pair permutation and
a wrong start value on the ``step_last`` path failed as well.

Results
-------

::

   check (signoff --only)        before          with the partition's bench
   mutants, all                  27 of 30        29 of 30 (1 set aside)
   mutants, control              13 of 20, fail  14 of 20, pass (bar 14)
   coverage, lines / branches    100% / 100%     100% / 100%
   bench (top's eleven runs)     pass            pass

Mutants 15 (``metric`` never reset) and 30 (a start-value bit on the
``step_last`` path) are now caught too. The five ``add_enable`` survivors,
``step_merge``'s lost reset and mutant 14 (a merge OR that matters only for
unsorted lists or candidates 256 or more apart, which the specification
rules out) remain. The extra bench counts for the mutant and coverage
checks but not at a release, and it has not yet run on the partition's
gate netlists.
