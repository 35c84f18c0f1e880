Run 01: first synthesis of the partition and the list depth
===========================================================

The partition was synthesized through ORFS (ABC_AREA = 1, no adder map,
SYNTH_ARGS = -noabc) at each list depth, from the same RTL. The counts are
from ``synth_stat.txt`` of each build (``make lvd_acs-depths``).

=====  ======  ===========
depth  cells   area (um2)
=====  ======  ===========
4      22,930  142,076
3      14,986  97,187
2      9,193   62,251
=====  ======  ===========

The very first build, at depth 4 and before the list adds moved into stage B,
gave 23,034 cells and 144,076 um2. The plan asks for the depth whose count
comes nearest 16,000 cells a partition, which is depth 3 (1,014 below)
against depth 4 (6,930 above). The decoder therefore keeps three paths into
each state, and the specification, model, vectors, RTL and bench were
carried to depth 3.

The stock ORFS mapping gave 10,978 cells at depth 4, but stage B then missed
timing by 0.30 ns after placement, so the faster mapping stays and the counts
above are the ones that decide.
