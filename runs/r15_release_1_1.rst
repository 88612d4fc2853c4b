Release 1.1 from an empty build folder
======================================

This run built release 1.1 as ``make signoff`` builds it: the base from an empty build folder
in its own checkout of release 1.0.1, then the patch, its second router pass, the final
database and every sign-off part. It is also the project's own clean run of release 1.0.1,
which r12 did not finish.

Build folder and commits
------------------------

The build folder was empty, on a new machine (Debian 13, 15 cores, 48 GB). ``make base``
ran at 641a1d1, whose base stage is that of the release commit. The checkout then moved to
c75ba71 for ``make patch final gds`` and the first ``make signoff``, to e6836df (the
pending rows of routing and drc removed) before that run's signoff-run part started, and to
9edb679 for the second ``make signoff`` and ``--release``. The commits after 641a1d1 add the
netlist simulation, the fix pass's negative test, the pending rows and the synthesis
prerequisite of signoff-run, and change no input of a layout stage, so no stage was rebuilt
by the moves. Beside the base ran CI of 641a1d1 (11 minutes, passed), three runs of the
rtl check and four netlist simulations, each at 4 threads or fewer. ``make patch-drc`` ran
beside the patch stage, and ``make patch-fix-test`` beside the first ``make signoff``.

Base: release 1.0.1
-------------------

``make base`` cloned the repository into ``build/base/src``, checked out 1d96831 and ran its
``make signoff`` there, which exited 0 after 5,018 s::

    SIGNOFF PASS libeccio_duc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=61909 ... cell_area_um2=8981.3 wire_length_um=3.4102e+05
        power_mw=49.563 ... setup_slack_ns=0.012844 hold_slack_ns=0.006131 ...

``lock`` is not applicable there because the base's checkout has no lock folder beside it;
the locked limits file is copied into it. Every project part of the base passed, and its
balance stage made the same eight swaps as r11.

========================================= ========
stage                                     time (s)
========================================= ========
floorplan to scan                         36
place and repair                          543
tree, cts, hold at FF and SS              306
global route                              293
detailed route (14 threads)               2,265
ECO at SS and FF, balance                 154
final, GDS, views, final facts            180
routed clock report, SS and FF            90
whole ``make signoff`` of the base        5,018
========================================= ========

The last row also holds synthesis, the base's sign-off run and its other project parts. The
route took half the 4,502 s of the run of 1d96831 tried as a new user would on the earlier
machine.

================================ ============== ==============
figure                           r11            base of r15
================================ ============== ==============
setup, SS                        +12.844 ps     +12.844 ps
hold, FF                         +6.131 ps      +6.131 ps
wire                             341,020 µm     341,023 µm
placed cells                     70,497         70,497
power                            49.563 mW      49.563 mW
``clk`` at SS, insertion / skew  344.2 / 73.7   344.2 / 73.7
``axi_clk`` at SS                318.7 / 14.0   318.7 / 14.0
================================ ============== ==============

The base is therefore the signed-off layout of release 1.0.1 (r11's wire figure was rounded
from the same 3.4102e+05).

Patch
-----

``clip_patch.tcl`` found the same objects as in r14 and repeated its result::

    Patch: 19 cells added, 34 fillers removed, 24 fillers added, 50 nets changed, 8 s
    Route scope: 79 nets to route, 70390 held, 44796 of them kept as 744368 fixed shapes, 12 s
    Route: 79 patch nets routed, 0 left unrouted, 0 other nets changed (allowed 0), 0 markers, 292 s

The patch stage took 353 s at 8 threads.

Second router pass
------------------

r14's patch route held every other net as fixed special wires, and the router does not check
corner spacing against such wires, so sign-off found 28 corner-spacing markers between patch
wires and their neighbours (and the kit's deck 14 in its sampled windows). ``patch_fix.tcl``
reads the first pass's database in the ECO session (``eco_session.tcl``, with the clock rule
taken off the clock nets, because the database does not record which pin vias the route
stage tapered), where every net is a regular net again. Only the patch nets keep guides, and
the die and gcell grid are narrowed to a window around them, so the router's workers cover
the patch and not the block. The router's pin access pass runs over the window's cells,
since the first pass left most cells without access points::

    Window: (54.150 45.030) (200.880 125.820) um, 257 x 141 gcells
    Clock nets with their wires put back: 188 of 188
    Fix: 3 patch nets and 25 other nets changed (allowed 40: _000163_ _000941_ ...
        clknet_leaf_111_clk_root_regs clknet_4_9__leaf_s_axi_aclk_regs ...), 0 patch nets
        unrouted, 0 markers, 386 s

The 25 other nets are the neighbours named in r14's 28 markers. The stage took 394 s. The
pass may change at most 40 nets outside the patch (``PATCH_FIX_ALLOWANCE``): r14's markers
named 25 neighbours, and the allowance leaves room for a neighbour's neighbour while still
failing a pass that spreads over the window. Two of the 25 are clock nets. The pass puts
back every clock wire whose shapes the route left alone (188 of 188), yet the wire records
of these two still differ from the base's; the cause was not traced. ``make
patch-fix-test`` runs the pass with no allowance on a copy of the patch list, and it failed
as it must (377 s)::

    Fix: 3 patch nets and 25 other nets changed (allowed 0: _000163_ _000941_ ...
    Error: patch_fix.tcl, 235 second router pass: 25 other nets changed (allowed 0), unrouted , 0 markers

Fresh-session markers
---------------------

The router's check in a fresh session on a routed database finds markers that the route
stage never had (789 on r11). r14 traced them to the checker's tiles: it loads each shape
that reaches a 4 µm margin around a tile, a via whole but a wire only where it reaches, and
every marker lay within 32 nm of a margin's edge. The 4 µm margin comes from the clock
rule's spacing. ``make patch-drc`` runs the check in the patch session with the tiles at two
offsets and counts markers found in both. On this run's base::

    router markers on the base in the patch session: 0

in 837 s at 4 threads, beside the patch stage.

Sign-off
--------

The first ``make signoff`` (c75ba71, then e6836df from its signoff-run part on) failed in
that part, after 2,625 s::

    error synth/build: files.synth: there is no file build/flow/1_synth.v
    SIGNOFF FAIL libeccio_duc (not signed off): 25 passed; failed: gatesim, size, equiv;
        open: rtl; not applicable: antenna, rebuilt, levels, faults, record

equiv, size and gatesim read the synthesis of the release RTL (files.synth), which no stage
of the patched layout builds. r14's build folder already held it from earlier work. signoff-run now depends on it (9edb679), and ``make signoff`` ran again at
9edb679 after ``make synth`` (58 s)::

    SIGNOFF OPEN libeccio_duc (not signed off): 28 passed; open: rtl; not applicable:
        antenna, rebuilt, levels, faults, record
    make signoff rc=0 after 2390 s

Every project part passed in both ``make signoff`` runs: views and the Liberty arc check,
the floorplan check (116 of 116), the SLVT share, the clock report at SS and FF (``clk``
344.2 / 73.7 ps at SS, ``axi_clk`` 332.0 / 13.6 ps), scan shift of 8 chains with the four
broken netlists, the four-state run, the register file report and its negative case, and
the netlist simulation::

    NETLIST clip: RESULT test=clip cycles=11159 words=5566 failures=0, 75 s
    NETLIST workload: RESULT test=workload cycles=36614 words=18299 failures=0, 806 s
    NETLIST clip: RESULT test=clip cycles=7148 words=3568 failures=10, 61 s   (base netlist)

``signoff run --release`` ran at 9edb679 beside the second ``make signoff``, before that
run had recorded ``synth_cells``::

    SIGNOFF FAIL libeccio_duc (not signed off): 28 passed; failed: rtl, record; ...

and once more after it::

    SIGNOFF FAIL libeccio_duc (not signed off): 29 passed; failed: rtl; not applicable:
        antenna, rebuilt, levels, faults

--release allows no open item, so the rtl row fails there.

======================== =========================== ==========================
figure                   release 1.0.1 (r15 base)    release 1.1 candidate (r15)
======================== =========================== ==========================
setup, SS / TT / FF      +12.8 / +261.2 / +322.5 ps  +13.1 / +261.2 / +322.6 ps
hold, SS / TT / FF       +18.0 / +12.7 / +6.1 ps     +18.0 / +12.7 / +6.4 ps
placed cells             70,497                      70,516
wire                     341,023 µm                  341,773 µm
power                    49.56 mW                    49.57 mW
IR drop, VSS             1.36%                       1.36%
``clk`` SS               344.2 / 73.7 ps             344.2 / 73.7 ps
``axi_clk`` SS           318.7 / 14.0 ps             332.0 / 13.6 ps
frozen                   n/a                         19 added, 0 removed, resized or moved, 102 rerouted
======================== =========================== ==========================

The rtl check
-------------

rtl reports the same 66 registers of ``u_hb0.u_hb3`` as in r14, with
``u_hb0.u_hb2.product[2][0]`` and its twin in ``u_hb1`` without a partner. To find whether
the patch or the check is at fault, the check was run with ``--only rtl`` on two more
netlists:

================================================ ========== ==============================
netlist                                          RTL        rtl
================================================ ========== ==============================
final database of release 1.0.1 (r15 base)       1d96831    pass
placed database of release 1.0.1, same synthesis 1d96831    fail, 143 registers
                                                            (``coef_wdata[13]``,
                                                            ``freq0[13]``, ``u_corr`` ...)
placed database of CI at 641a1d1                 1e1d696    fail, 112 registers
                                                            (``freq0[31]``, 42 of
                                                            ``u_corr``, 33 of each
                                                            band's ``u_hb3``)
patched final database                           1e1d696    fail, the 66 of ``u_hb0.u_hb3``
================================================ ========== ==============================

The placed and final databases of release 1.0.1 hold one synthesis; the stages between them
repair timing, build the clock tree and route, and change no function, yet the check passes
one and fails the other with ABC counterexamples at register boundaries. On the CI
database, listing the two unpartnered registers as ``[[retimed]]`` changed nothing. The
cause inside the check was not found, so the row in signoff/pending starts with 'tool:'.
``make netlist-sim`` stands in: it runs the testbench's ``clip`` and ``workload`` runs on the
final netlist under Icarus, with cell models from the kit's Liberty, and must fail the clip
run on the base's netlist.

What was not checked
--------------------

- ``make signoff`` ran in one build folder whose checkout moved (above), and its project
  parts ran twice; it was not repeated as one command at one commit from an empty folder.
- The netlist simulation runs two of the twelve bench runs; the command's gatesim runs all
  twelve on the same netlist.
- ``make patch-drc`` and ``make patch-fix-test`` are not part of ``make signoff``.
