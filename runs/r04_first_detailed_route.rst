First detailed route
====================

The detailed route stage was given the global route of r03 (the stock tree, setup −51 ps,
0 overflow) at eight threads, with no time limit, while the new clock tree was being built.
It was stopped after 81 minutes in its second pass, because the run that matters starts from
the new tree, and the two would not fit in memory side by side (22.6 GB and growing). There
is no routed database and no picture.

Results
-------

=================================== ==================== ===============================
step                                elapsed              violations
=================================== ==================== ===============================
pin access                          8 min 56 s           n/a
first pass (iteration 0)            36 min 58 s          16,696
second pass (iteration 1), 60% done 32 min 31 s          8,949
=================================== ==================== ===============================

The router's own count after the first pass, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0   1002      0    145      0    118      0     12      0      2
    Metal Spacing       33    418      0    896      0    250      0     49      0      8
    Recheck              9   2616      0   1607      0    365      0     85      0     18
    Short                0   1490     48    287      7    220      9     28      4     36
    eolKeepOut           0   5511      0    544      0    560      0     54      0      9

and the wire by layer (µm): M2 98,167, M3 112,129, M4 90,269, M5 19,421, M6 26,508,
M7 2,522, with 687,427 vias, 384,000 of them from M2 to M3.

Diagnosis
---------

- Two thirds of the violations are on M2, where the cells' pins are reached under the
  follow-pins, and most of the rest on M3. Global route had left M2 and M3 with 65% and 75% of
  their tracks, and put 60% of the wire there, while M5 to M7 carried 14%.
- The first pass alone took 37 minutes, so a route at this density needs 1.5 to 2 hours
  unless the lower layers are relieved.

Fix
---

Global route now reserves 65% of M2 and 45% of M3, and 15% of M4 to M7, so that long wires
go up (``flow/scripts/grt.tcl``). At these settings M2 still offers more than twice the wire
that the first route put on it. The next run's first pass is the figure to compare.

Unchecked
---------

Antenna repair, fill, GDS and the routed timing were not reached in this run.
