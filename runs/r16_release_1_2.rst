r16: release 1.2, the block laid out again with three RTL mends
================================================================

Release 1.2 carries three RTL mends found by testing at the ports of release 1.1, the AXI
port budgets counted from ``s_axi_aclk`` at its port, and the locked limits with
``cells = 50000``. The RTL and the constraints changed, so the block was laid out again from
synthesis. The release 1.1 patch flow is no longer part of the build.

The mends
---------

- Abort with a held write. After an abort, ``busy`` fell after a fixed 8 cycles, while the
  aborted correlator or set store still held a coefficient write that the commit rule could
  delay by up to 18 edges. An update or restore accepted in that time started with the old
  request up, and the held write's acknowledge moved the new update's entry counter, so tap
  k landed in entry k+1 and the update ended a tap early. ``busy`` now lasts until the
  aborted engine has no request at the file.
- Abort bound. A second abort reloaded the 8-cycle wait, and the done pulse of an engine
  was ignored while the wait ran, so ``busy`` outlived both bounds. The wait now starts at
  the first abort only, and an engine that finishes ends it.
- AXI reset against a write. The slave masked register writes, commands and clears with
  the AXI reset on their way to the core, so a write handshaken two edges after the reset
  pin was sampled low was answered OKAY and dropped. The mask is gone. The core's own guard
  for the first ``axi_clk`` edge after a core reset covers the power-up case that the mask
  was there for.

Each mend has a part in an existing bench run, because the bench allows twelve runs. Each
part starts after both resets, as at power-up. On 1e1d696 (release 1.1's RTL)::

    capture_abort, second abort:    BENCH FAIL op 92: busy 1 at edge 192, expected 0 from edge 189
    capture_abort, last commit:     BENCH FAIL op 109: busy 1 at edge 25496, expected 0 from edge 25495
    capture_abort, held write:      BENCH FAIL op 190: busy 0 at edge 2332, expected 1 up to edge 2336
                                    BENCH FAIL op 191: write 00c answered OKAY, expected SLVERR
                                    %Error: duc_corr.sv:340: Assertion failed in ...u_corr
    reset_alone, AXI reset:         BENCH FAIL op 63: read 004 gave 00000000, expected 00000003
                                    BENCH FAIL op 88: read 010 gave edededee, expected 27272727

All twelve runs pass on the mended RTL (``make bench``: 15 of 15 items, 19 s). The held
write case measured the abort bound: the latest write is requested 2 edges after the abort's
handshake, its band's windows can hold it 18 edges (windows ``[s, s+8]`` and ``[s+9, s+17]``
leave no edge between them), and ``busy`` falls 2 edges after the commit, 22 edges after the
handshake. The specification's Update section had assumed a wait of at most 17 edges, so its
bound is now 1,024·T + 46 cycles.

One case was found and not turned into a test: an abort handshaken 2 edges before an
update's last commit. The last write is then already requested and commits, the correlator
has seen the abort and gives no done pulse, and ``busy`` falls by the abort's bound (c+6)
rather than the update's (c+1). The model ends the update at c+1. Both outcomes are
allowed by the specification, and the bench reads ``STATUS`` away from that edge.

The AXI budgets
---------------

The AXI inputs and outputs counted from the mean arrival at the AXI registers, although the
SoC's bridge runs on ``s_axi_aclk`` at the block's port, 10 to 24 ps later at SS in r15. Both
modes now time them against ``s_axi_aclk`` with ``-clock s_axi_aclk``. OpenSTA counts such a
delay from the generated clock's arrival at its port. A small case in OpenSTA showed it
before the change (launch at 89.06 ps, the latency of the port's four buffers).

The rtl check
-------------

The check was run on three netlists of this run's one synthesis, each with ``--only rtl``
and its own output folder:

=========================================== ================================ ============
netlist                                     rtl                              not proved
=========================================== ================================ ============
files.synth (the floorplan database)        pass, 6 of 6 items, 154 s        0 points
placed database (``3_place``)               fail: 95 registers, 4 macro      119 points
                                            inputs
placed database, nets named after ports     pass, 6 of 6 items, 75 s         0 points
renamed as the final stage does
final database                              pass, 6 of 6 items, 78 s         0 points
=========================================== ================================ ============

``[[retimed]]`` still lists the first halfbands' history, and the check left no point to
random runs on any of the passing netlists. ``equiv`` passes the final database too.

The cause of the failures that signoff/pending had put down to the check is in the layout
netlists. Scan stitching, the output port buffers and the forwarded clock leave internal
nets with the names of ports (``scan_out[i]``, ``out_iq[i]``, ``out_valid``,
``s_axi_aclk``). In the netlist written from such a database the net and the port are one
identifier, so the netlist joins them. On the routed database before the final stage this
showed as loops through ``out_iq``, ``out_valid`` and ``s_axi_aclk``, 34 outputs and 130 AXI
registers whose clock seemed to come from an output, in both ``rtl`` and ``equiv``. The
final stage renames such nets, so the final database passes both. The pending row is
removed. The failure of release 1.1's patched final database (66 registers of
``u_hb0.u_hb3``, r15) is not explained by this and was not traced, since that layout is not
rebuilt.

Layout
------

r16 ran ``make signoff`` at 7353efd in a clean clone with an empty build folder. Every
layout input of the release commit equals 7353efd's (RTL, constraints, flow scripts and
settings). The release commit changed the bench, the model, the floorplan check and
signoff/pending after it. Stage times at 14 threads for the route:

========================================= ==========
stage                                     time (s)
========================================= ==========
synthesis                                 47
floorplan to scan                         31
place and repair                          444
tree, cts, hold at FF and SS              274
global route                              307
detailed route                            2,536
ECO at SS                                 3,575
ECO at FF                                 1,394
balance, final, GDS, views, final facts   185
========================================= ==========

The ECO at SS found one hold miss of 1.2 ps (``u_axil.refused_count[3]_reg/SI``) and added
one buffer. The router in the ECO session starts from the fresh-session markers (517) and
ran its 16 passes over the whole die, ending with 258. The ECO at FF added no cell and
routed the 169 nets with markers again, and ended with none. Together the two ECOs took
83 minutes, longer than the detailed route. The weakness is known from r10 and stays open.

The clock balance stage made 11 swaps, from 368.9 ps and 92.8 ps to 344.8 ps and 68.7 ps
for ``clk`` at SS on the ECO's extraction.

First sign-off
--------------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran at 561d14a in a clean clone whose build
folder held a copy of r16's layout stages. Every layout stage was taken by content, and the
views were built again (their stamp holds the floorplan check). Two parts failed::

    SIGNOFF FAIL libeccio_duc (not signed off): 27 passed; failed: electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 10 pins over; worst _110240_/B1 0.3821 ns (at most 0.32), ...
    expected one clip flag flop in build/scan/libeccio_duc_scan.v, found 0: []

rtl and equiv passed, with setup +16.1 ps and hold +0.48 ps (FF). The ten pins lie on two
nets: the inverted ``test_mode`` (INVx1 ``_057589_``, six loads across 60 µm, 376 to 382 ps)
and the QN of ``u_eq.u_rf.coef[408]_reg`` (three loads, 320.9 ps). The flow's own
extraction of the balanced database gives the same figures, so the repair at global route
missed them, not the extraction. The new slew stage moves each such driver to its SLVT twin
(same layout, no wire moved): the flop's net falls under the limit and the inverter's to
332 to 339 ps. A stronger inverter or a buffer would need the net routed again, which the
ECO stage can do only over the whole die, so the 7 pins stand in signoff/pending with
their figure. The negative case of the netlist simulation looked for ``u_combine.clipped``,
while the flat netlist names the flop ``clipped_reg``.

Second sign-off, stopped
------------------------

``make signoff`` at fefc414, with the slew stage, on a copy of the same layout stages. The
slew stage made its two swaps (``_057589_`` to ``INVx1_ASAP7_75t_SL``,
``u_eq.u_rf.coef[408]_reg`` to ``SDFHx1_ASAP7_75t_SL``) and left 7 pins at 332 to 339 ps.
Two faults of the project's own scripts showed, and the run was stopped in its sign-off
part once they were known::

    NETLIST FAIL iverilog could not compile, see build/netlist-sim/final/compile.log
        (Unknown module type: SDFHx1_ASAP7_75t_SL)
    FAIL  lvs          6 of 7 items passed, 136 s
        fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS:
        on M2 at 70.674 34.983 um, ...
    OPEN  electrical   11 of 13 items passed, 82 s

The netlist simulation took its master list from instance lines with a single space before
the parenthesis, so a cell used only under an escaped instance name had no model. The slew
stage had extracted the routed database itself, and the extractor rewrote the wires without
their patch rectangles, so the final DEF, and the GDS streamed from it, lacked them. The
stage now reads the ECO stage's SPEF, as the balance stage does, and its database writes the
same DEF wires as the balance's (120,411 rectangles in both).

Release run
-----------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` at 31f72bc, in a clean clone whose build
folder held a copy of the layout stages, took 1,834 s and exited 0. The slew stage, final,
GDS, views and every project part ran at this commit::

    slew stage: 2 swaps, 7 pins over 320 ps; setup 16.1 ps, hold 17.1 ps (SS)
    SCAN PASS 8 chains
    NETLIST clip: RESULT test=clip cycles=11159 words=5566 failures=0, 83 s
    NETLIST workload: RESULT test=workload cycles=36614 words=18299 failures=0, 661 s
    NETLIST clip: RESULT test=clip cycles=7148 words=3568 failures=10, 52 s   (flag tied low)
    OPEN  electrical   11 of 13 items passed, 83 s
    SIGNOFF OPEN libeccio_duc (not signed off): 27 passed; open: electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` at aa3332d, with the recorded figures::

    SIGNOFF FAIL libeccio_duc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed there (18 of 18 items), and electrical failed on the same 7 pins, since
``--release`` allows no open item.

Before and after
----------------

Release 1.1 is release 1.0.1's layout with a patch (r15), so this compares 1.2 with it.

================================ ====================== ======================
figure                           1.1 (r15)              1.2 (r16)
================================ ====================== ======================
cells, synthesis                 62,624                 60,769
cells, placed                    70,516                 70,599
cell area                        8,984 µm²              8,960 µm²
wire                             341,773 µm             362,297 µm
setup, SS / TT / FF              +13.1 / +261.2 /       +16.1 / +278.5 /
                                 +322.6 ps              +334.7 ps
hold, SS / TT / FF               +18.0 / +12.7 / +6.4   +17.1 / +6.3 / +0.5 ps
                                 ps
``clk`` SS, insertion and skew   344.2 / 73.7 ps        344.8 / 68.7 ps
``axi_clk`` SS                   332.0 / 13.6 ps        323.5 / 13.3 ps
balance swaps                    8                      11
power, workload                  49.57 mW               49.24 mW
IR drop                          1.36%                  1.33%
register file R1 slack, SS       +101.0 ps              +120.6 ps
rtl                              open ('tool:')         pass, 0 points
electrical                       pass                   open, 7 pins
================================ ====================== ======================

What failed or went unchecked
-----------------------------

- electrical stays open on the inverted ``test_mode`` net (7 pins, 332 to 339 ps at SS).
- ``make signoff`` was not run as one command at the release commit from an empty folder.
  The layout stages came from the empty-folder run at 7353efd, whose layout inputs equal
  31f72bc's.
- The 7353efd run's own sign-off part was stopped once its layout was built, so its
  verdict on the older bench is not recorded.
- The ECO stage's whole-die routes (83 minutes) were not shortened.
- Wire grew by 6% against release 1.1, and the ECO route's 258 markers after its SS pass
  were not traced to their nets.
- Release 1.1's rtl failure on its patched final database was not traced.
