r17 and r18: release 1.2, the slew of the inverted test_mode net
================================================================

Release 1.2's layout of r16 failed one sign-off item: the inverted ``test_mode`` (INVx1
``_057589_``, net ``_010353_``, six loads across 60 µm) reached 332 to 339 ps at seven pins
at SS against the 320 ps limit, after the slew stage had moved its driver to SLVT. These two
runs repair it in the ECO stage, where the changed nets are routed again, and run
``make signoff`` at the release commit. The RTL changed only in a comment.

The net on r16's route
----------------------

On r16's routed database with its own extraction at SS (``5_2_route``), the net read 377 to
383 ps at all seven pins: 25.2 fF of wire and 2.1 to 3.2 fF of pins on an INVx1. The input
net of the inverter, ``port_test_mode_buffered``, runs from the port buffer (BUFx2 at
101, 6 µm) to three loads near the north edge (54 to 90, 115 to 118 µm), with 28.8 fF of
wire and 254 to 259 ps at its loads. With the driver moved up on the same wires, the
inverted net read 233.4 ps (INVx2), 188.9 ps (INVx3) and 166.3 ps (INVx4). Over 300 ps at
SS on that database the only other nets are the outputs of four flops (301.6 to 320.6 ps),
which are left to the slew stage.

r17: a larger driver, from an empty build folder
------------------------------------------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` at fa37a25, in a clean clone with an empty
build folder, took 9,850 s and exited 2. In that commit the slow ECO session moved the logic
driver of each pin over 300 ps to the smallest equivalent that brought its net to 280 ps on
the routed wires: ``_057589_`` became an INVx2.

The synthesis netlist and the databases after placement, hold, global route and detailed
route were byte for byte r16's (md5 of ``1_synth.v``, ``3_place.odb``, ``4_hold.odb``,
``5_1_grt.odb``, ``5_2_route.odb``), since the RTL changed only in a comment and the runs
repeat at a fixed thread count. Stage times:

========================================= ==========
stage                                     time (s)
========================================= ==========
floorplan to scan                         31
place and repair                          496
tree, cts, hold at FF and SS              269
global route                              298
detailed route                            2,425
ECO at SS                                 3,184
ECO at FF                                 1,623
balance, slew, final, GDS, views, facts   263
========================================= ==========

The INVx2 is a site wider than the INVx1, and the detailed placer moved it 12.6 µm east
and 1.6 µm south among the locked cells. Both of its nets were routed again. The inverted net fell to 272 to
290 ps, but its input net came back with 36 M2 and 45 M3 segments where r16's route had 4
and 9, and read 357 to 383 ps at its three loads with the same 28.5 fF of wire. The slew
stage moved the port buffer and ``u_eq.u_rf.coef[408]_reg`` to SLVT and left three pins::

    over: _057789_/B 365.60 ps
    over: u_clkrst.u_axi_gate.u_cell/SE 357.01 ps
    over: _057589_/A 338.10 ps
    FAIL  electrical   7 of 13 items passed, 80 s
        fail slew/func/SS: 3 pins over; worst _057789_/B 0.3656 ns (at most 0.32), ...
        fail slew/func/TT: 2 pins over; worst _057789_/B 0.3379 ns (at most 0.32), ...
        fail slew/func/FF: 1 pins over; worst _057789_/B 0.325 ns (at most 0.32)
    SIGNOFF FAIL libeccio_duc (not signed off): 27 passed; failed: electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other part passed, with setup +16.3 ps at SS and hold +0.5 ps at FF. A larger driver
moves and takes its input net with it, and the ECO's route of that net was slower than the
main route's.

r18: a buffer after the driver
------------------------------

At 679ebdf the slow ECO session puts a BUFx4 at the logic driver of each net with a pin over
300 ps at SS on the routed parasitics, and the buffer takes all of the net's loads. The
driver keeps its place, its size and its input net with that net's wires. Flop drivers are
left to the slew stage, as before.

``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran at 679ebdf in a clean clone whose build
folder was a copy of r17's. Every stage up to the detailed route has the same inputs at
both commits, so make took them by content, and it ran the ECO stage and everything after
it at this commit. The stages it took are the ones that r17 had built from an empty folder
and that matched r16 byte for byte.

The ECO at SS (2,826 s) found the one hold miss of r16 and r17 (1.2 ps at
``u_axil.refused_count[3]_reg/SI``) and the one net over 300 ps with a logic driver
(``_010353_`` at 382.6 ps), and added a hold buffer and ``eco_buffer_010353_11002``
(BUFx4). Its router ran its 16 passes over the whole die from the fresh-session markers
and, after one retry for a pin without access point on a net it had not touched, left 261
markers. The ECO at FF (1,496 s) added no cell, routed the 172 nets with markers again and
left none. On the ECO's extraction at SS:

=================================== ================== ==================
net                                 r16 route          r18 ECO at SS
=================================== ================== ==================
``port_test_mode_buffered``         253.6 to 259.0 ps  252.8 to 258.3 ps
``_010353_``, buffer to six loads   376.9 to 382.6 ps  114.8 to 163.8 ps
=================================== ================== ==================

The input net kept its course: 4 M2 and 10 M3 segments, against 4 and 9 in the route. No pin was over 320 ps at SS after
the ECO, so the slew stage made no swap::

    before: 0 pins over 320 ps; setup 16.1 ps, hold 17.3 ps (SS)
    after: 0 swaps, 0 pins over 320 ps; setup 16.1 ps, hold 17.3 ps (SS)

The clock balance made 11 swaps, from 369.2 ps and 93.1 ps to 345.0 ps and 68.9 ps for
``clk`` at SS.

Sign-off of r18
---------------

The project's part of ``make signoff`` passed: scan shift (8 chains) with its four broken
netlists failing, the clip and workload runs on the final netlist under Icarus (0 failures)
with the flag-tied copy failing, the Liberty arc check, the floorplan check (116 items), the
routed clock report, the SLVT share (11 of 70,600 cells) and the register file report.
The command's part::

    PASS  electrical   13 of 13 items passed, 82 s
    figures: ... cell_area_um2=8959.9 wire_length_um=3.6231e+05 power_mw=49.243
        setup_slack_ns=0.016149 hold_slack_ns=0.000459 ...
    SIGNOFF PASS libeccio_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
        faults, record

The run took 5,812 s. The worst slew is now 316.0 ps at SS, on the QN of
``u_eq.u_rf.coef[408]_reg`` (a flop, which neither the ECO nor the slew stage changes under
the limit), and 181.6 ps at FF. Setup is +16.1, +278.5 and +333.3 ps and hold +17.5, +6.2
and +0.5 ps at SS, TT and FF.

``signoff run --release`` at f332875, where runs/signoff.csv holds this run's figures::

    SIGNOFF PASS libeccio_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 390 s, and ``record`` passed against the recorded figures.
