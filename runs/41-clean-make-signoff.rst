Run 41: make signoff in a clean clone
=====================================

Until this run both levels had been built stage by stage over many runs,
and ``make signoff`` had not run from a clean checkout. Here a fresh clone
of the repository, with an empty ``build/``, ran ``make signoff
SIGNOFF_JOBS=4`` at the default thread counts (four, and eight for the
partition's routing; six, and eight for the top's route), beside runs 39
and 40 and their sign-off runs.

The clone was of commit ``5e6ee79``. It was fast-forwarded to ``734fc64``
while the partition's views and GDS were being written, and to ``60b1519``
while the top was being placed, so that the top was built with run 40's
flow and signed off with its pending rows. Neither step changed an input
of a stage that had run or was running: between ``5e6ee79`` and
``60b1519`` only the top's flow (``flow/lvd/``), the records, the README,
the design review and ``signoff/pending`` differ, and every partition
stage's content stamp stayed as it was.

Course
------

====================================  ==========  ==========
part                                  from        to
====================================  ==========  ==========
partition synthesis to global route   20:06       20:13
partition detailed route, three       20:13       22:39
passes with two antenna rounds
partition ECO, views, GDS             22:39       22:54
partition sign-off (four jobs)        22:54       23:03
top synthesis to GDS                  23:03       00:04
top sign-off (four jobs)              00:04       00:29
the project's own checks              00:29       00:38
====================================  ==========  ==========

Results
-------

- The partition's route stage wrote run 17's DEF and netlist byte for
  byte (23,431 and 18,121 markers after its first two iterations, as in
  run 17), and its ECO stage run 35c's DEF, netlist, LEF and the three
  Liberty views byte for byte. Its sign-off::

     SIGNOFF OPEN lvd_acs (not signed off): 26 passed; open: electrical

- The top's stages wrote run 40's placement, clock tree and global route
  databases and its route's DEF and netlist byte for byte. Its sign-off::

     SIGNOFF OPEN lvd (not signed off): 27 passed; open: antenna,
     electrical, levels

  with the same figures as run 40's sign-off (its record check compared
  all 16 with ``runs/signoff.csv`` and passed).

- The own checks all passed: the four-state reset simulation, the scan
  flush of both final netlists (1,384 bits in 2 chains, 7,676 bits in 12),
  flat timing in both modes at ss and ff (worst crossing +5.405 ns setup,
  +0.579 ns hold), the traceback read (four cycles at every bank, farthest
  ``u_bank7``) and the hierarchy figures. The summary line read ``ci: 8
  passed, 0 failed``: a sign-off part counts as passed when the command
  ends without an error, which an OPEN verdict does, so the two levels are
  not signed off.

``make signoff`` thus rebuilds both levels to GDS from the repository and
judges them in 4 h 32 min on this machine (20:06 to 00:38), most of it the
partition's detailed route; nothing in it depended on a file outside the
repository, the kit and the installed tools.
