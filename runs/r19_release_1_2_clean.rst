r19: release 1.2 from an empty build folder
===========================================

The statement of work signs the design off on one ``make signoff`` that rebuilds every
level from a clean checkout to GDS, ECOs included. r18 passed at 679ebdf, but took its
stages up to the detailed route from r17's build folder. This run is the one that the rule
names: a clean clone of 8d59594, whose RTL, constraints and flow scripts equal 679ebdf's
(the commits between them change only runs/signoff.csv, run records, the README and the
integration notes), with ``build`` a link to a new, empty folder. Nothing in the tree was
changed for it.

The run
-------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` started at 14:43 UTC and exited 0 after
9,422 s. The GDS was written 2 h 13 min after the start; views, the Liberty arc check, the
project's checks and ``signoff run`` took the remaining 24 min. Stage times from the flow's
``times.txt``, with r17's (the last run of every stage from an empty folder) beside them:

========================================= ========== ==========
stage                                     r19 (s)    r17 (s)
========================================= ========== ==========
floorplan to scan                         30         31
place and repair                          396        496
tree, cts, hold at FF and SS              258        269
global route                              262        298
detailed route                            2,479      2,425
ECO at SS                                 2,907      3,184
ECO at FF                                 1,546      1,623
balance, slew, final, GDS, views, facts   274        263
========================================= ========== ==========

``runs/signoff.csv`` as written by ``--record`` equals the committed file (r18's figures),
so the tree stayed clean.

Against r18
-----------

md5 of every database in the build folder against r18's folder (whose stages up to the
detailed route were r17's): the synthesis netlist, every database from ``2_1_floorplan`` to
``6_final`` and ``6_final.gds`` are equal, except ``3_place.odb``. That one differs in 3
bytes, in the record of the net ``fanout3055`` (one flag byte and one 16-bit field); the
next database, ``3_repair.odb``, is equal again. The layout picture that
``make flavor-picture`` draws from ``6_final.odb`` equals runs/r18_final.png byte for byte,
so no new picture is committed. The clock reports (``5_4_balance_clock_slow.rpt``,
``5_4_balance_clock_fast.rpt``) and the register file report (``6_final_rf.rpt``) are
also equal.

Sign-off
--------

The project's part of ``make signoff`` passed: the floorplan check (116 of 116 items), the
SLVT share (11 of 70,600 cells), the Liberty arc check (``s_axi_aclk`` at its pin 334.99 ps
at SS and 198.95 ps at FF), scan shift (8 of 8 chains) with the four broken netlists
failing, the four-state run (800 edges, 0 failures), the clip and workload runs on the final
netlist under Icarus (0 failures) with the flag-tied copy failing, the routed clock report
and the register file report with its negative case. The command's part::

    PASS  electrical   13 of 13 items passed, 81 s
    PASS  slack        36 of 36 items passed, 81 s
    PASS  lvs          7 of 7 items passed, 122 s
    PASS  routing      6 of 6 items passed, 297 s
    PASS  drc          3 of 3 items passed, 330 s
    PASS  ir           2 of 2 items passed, 358 s
    PASS  rtl          6 of 6 items passed, 360 s
    figures: ... cell_area_um2=8959.9 wire_length_um=3.6231e+05 power_mw=49.243
        period_ns=0.94118 setup_slack_ns=0.016149 hold_slack_ns=0.000459 ...
    SIGNOFF PASS libeccio_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults, record

``signoff run signoff/libeccio_duc.toml --release -j 12`` at 691af52 (a README change
after 8d59594), on this build folder, took 394 s::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS libeccio_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +16.1, +278.5 and +333.3 ps and hold +17.5, +6.2 and +0.5 ps at SS, TT and FF;
the worst slew is 316.0 ps at SS. These are r18's figures, as the equal databases imply.
