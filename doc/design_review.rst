Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who got
only the statement of work and the plan. Each worked concrete cases through the plan and
reported faults with a failing case. A second set of cases came later from a reading of the
plan and the requirements, with nothing run. The table keeps every finding, what was
changed, and the test or run that covers it. The column "status" says whether that test or
run exists and passes at the commit named in the README.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 21 12

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 1
     - Both reset pins rise in one cycle. The divider restarts after the AXI reset has gone,
       so no AXI flop is clocked in reset and the slave comes up in a random state. The
       same happens to an AXI pulse inside a core reset.
     - serious
     - The AXI reset is stretched in the ``clk`` domain until two ``axi_clk`` edges have
       passed with it asserted, and the stretch is not cleared by the core reset. Minimum
       pulse widths of 4 cycles are specified.
     - bench runs ``resets_together`` and ``axi_reset_in_core_reset``, and the four-state
       Icarus run after reset
     - passes
   * - 2
     - At ``LANES`` = 3 three lanes need a coefficient read every cycle but only two ports
       fed lanes. At ``LANES`` = 1 a port had no reader.
     - serious
     - R0 to R(``LANES``−1) feed the lanes, and the remaining ports serve the correlator,
       save and AXI readback in that order, so the file has four read ports and two write
       ports at every ``LANES``.
     - equalizer test at ``LANES`` = 1, 2 and 3
     - passes
   * - 3
     - A capture waits for feedback that never comes, every command is refused, and only a
       core reset frees the block.
     - serious
     - An abort command that is never refused. A capture also fails by itself on a gap of
       more than 32 cycles in either stream.
     - bench run ``capture_abort``
     - passes
   * - 4
     - An AXI reset alone clears the NCO words and the running command's settings, so both
       bands land on one carrier.
     - serious
     - The datapath's settings and the command state live in core-domain registers that
       only ``rst_n`` clears.
     - bench run ``reset_alone``
     - passes
   * - 5
     - A band's output cadence depends on the other band, because the lanes' windows move
       its output by up to 8 cycles.
     - serious
     - Each equalized sample is released exactly 21 cycles after it enters, and each
       composite word pairs samples by their own entry edges.
     - bench run ``phases`` and the RTL latency assertion
     - passes
   * - 6
     - With the main tap at 0, the LMS cannot correct a pre-echo.
     - serious
     - The main tap is the centre tap D = 4·``LANES``, reset to a unit tap, and the error is
       x[n−D] − f[n].
     - model demonstration ``model/lms_echo.py`` and bench run ``workload``
     - passes (20.8 dB after four updates)
   * - 7
     - Lane multiplexers beside each lane put about 1,800 nets across the register file.
     - serious
     - Each lane port is built in two levels, 8:1 beside the storage and 4:1 beside the lane,
       so about 224 nets per lane cross.
     - register file report at placement with its congestion map
     - report exists (r02), no overflow
   * - 8
     - An own clock trunk leaves gated branches unbalanced, and a gate on the band input
       registers breaks the port-register window.
     - serious
     - Port registers are never gated. Below the trunk the tree builder builds every net,
       gated ones included.
     - clock tree run with the project's skew and insertion script, and sign-off's clocks
       check
     - not run yet
   * - 9
     - The stage budget left out skew and most of the derate, leaving no room for wire
       between regions.
     - serious
     - Three budgets (740, 640 and 575 ps) and a wire-only register stage at each crossing
       between regions.
     - placed timing at the slow corner with scan flops, clock gates, OCV and uncertainty
     - r02: −1.7 ps after repair, ideal clocks
   * - 10
     - A restore or an update gives some samples a mix of old and new taps.
     - minor
     - The claim of one coherent set per sample is dropped. Each write commits outside its
       band's window, and the specification states from which sample it takes effect.
     - bench runs ``workload`` and ``sets``
     - passes, restore compared outside its transition
   * - 11
     - A save holds the shared read port while an AXI coefficient read needs it.
     - minor
     - Fixed priority: correlator, then save, then AXI readback, which waits.
     - bench run ``sets``
     - passes
   * - 12
     - A short synthesis target with SLVT allowed would exceed the 28% SLVT cap.
     - minor
     - Synthesis at the real period in LVT. SLVT enters only in repair and is counted at
       every stage.
     - the project's SLVT share report at each stage
     - passes at placement (0%) and on the final database (7 SLVT clock cells of 70,497,
       added by the clock balance after routing, r11)
   * - 13
     - Soft-blocked channels push the capture read registers 26 to 44 µm from ``rd_out``.
     - minor
     - The capture macros are mirrored to bring ``rd_out`` north, and only the channel mouths
       are soft-blocked.
     - floorplan check in CI and the placement picture
     - passes
   * - 14
     - ``u_sets`` above the register file would route its 137 nets around itself.
     - minor
     - ``u_sets`` stands on the file's flank at its height, pins toward the file.
     - floorplan check in CI and the placement picture
     - passes
   * - 15
     - The SoC's AXI bridge is clocked by ``s_axi_aclk``, which stops during a core reset, so
       it gets no edge while ``s_axi_aresetn`` is low and waits forever for a response that
       the reset dropped.
     - serious
     - A new output ``s_axi_aresetn_out`` carries the stretched reset, registered on
       ``s_axi_aclk``, and the bridge must use it as its reset.
     - bench runs ``resets_together`` and ``axi_reset_in_core_reset`` with a synchronously
       reset master
     - passes
   * - 16
     - With feedback counted from the capture command, the alignment between reference and
       feedback moves by one sample with the command's phase within a sample period.
     - serious
     - Feedback counting starts at the edge at which reference sample 0 enters, and feedback
       entering at that edge counts.
     - bench run ``capture_phase`` (all 16 command phases)
     - passes
   * - 17
     - A stopped band keeps adding its last mixed sample to every composite word.
     - serious
     - Each mixed sample is used in exactly one composite word, and a band with no sample
       adds zero. The rule is in the specification and the model.
     - bench run ``phases`` (band started and stopped)
     - passes
   * - 18
     - After an AXI reset alone the slave looks idle while an update runs, so a coefficient
       write or a restore is accepted and W1 can meet W0. After a core reset alone the AXI
       side stays busy forever.
     - serious
     - ``busy`` lives in the core domain with the engines and is cleared only by completion,
       abort or ``rst_n``. Refusal and status both read it.
     - bench run ``reset_alone`` (AXI reset during an update, then a refused write)
     - passes
   * - 19
     - The feedback band switches during a capture, so the stored pairs are misaligned by
       hundreds of samples and the next update corrupts the taps.
     - serious
     - A feedback sample of the other band, or a gap of more than 32 cycles in either
       stream, ends the capture with an error, and an update is refused until a capture
       succeeds.
     - bench run ``capture_abort``
     - passes

Release 1.1 findings
--------------------

The plan of release 1.1, the clip flag patched into the signed-off layout of release 1.0.1,
was reviewed once by reading, against the statement of work and the project at 1d96831. Its
findings are numbered 15 to 19 in that review, which is the numbering kept here. They are
not the findings 15 to 19 of the table above.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 21 12

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 15
     - The flag's RTL is in ``rtl/``, and every stage follows the content of its inputs, so
       the new commit would synthesise and lay out the block again. The base would already
       hold the flag, the frozen start would not be the signed-off database, and the
       released layout would no longer build.
     - serious
     - The base is built and signed off in its own checkout of release 1.0.1 inside the
       build folder (``make base``), and the patch reads its final database. ``rtl/`` holds
       the new RTL, which ``equiv`` and ``rtl`` compare with the patched layout.
     - the base's sign-off figures against r11's, and the ``frozen`` check with the base as
       start (r14, r15)
     - passes (r15): the base, built from an empty folder, has r11's figures, and frozen
       passes with placement, pins, pin order and outline kept
   * - 16
     - The clear of bit 10 needs a fourth ``axi_clk`` clear register besides the ``clk``
       flag. A new register on the nearest chain or leaf can mix domains on a chain, unbalance
       the ``clk`` chains, or sit behind a clock gate that the RTL does not have.
     - serious
     - Each new register goes ahead of a register of a shortest chain of its own domain, on
       that register's leaf, whose clock gates must equal those of a reference register that
       the RTL gates alike (``out_iq[0]`` for the flag, ``status_clear_pulse[0]`` for the
       clear bit). ``clock_tree`` is not kept in the frozen check.
     - floorplan check (chains, domains, balance), scan shift with the new lengths,
       ``equiv`` and ``rtl``, clock report of both domains at SS and FF (r14, r15)
     - passes (r15), except ``rtl``, which stays open with a 'tool:' reason; the clip and
       workload runs on the final netlist (``make netlist-sim``) stand in for it
   * - 17
     - Fixing the fresh-session router markers on the routed database counts every touched
       net against the frozen start, and fixing them in the route stage's scripts changes
       every stage of the base.
     - serious
     - Traced: the markers are the checker's tile-margin artefacts. ``make patch-drc``
       (``eco_session.tcl``, ``eco_drc.tcl``, read by no base stage) counts only markers found
       with the tiles at two offsets. The patch route holds every other net as fixed shapes,
       so it meets none of them.
     - ``make patch-drc`` on the unchanged base: 0 (r14, and r15 on a base built from an
       empty folder), 1 on a copy with a short; the first pass's nets-rerouted check, seen
       to fail with a net left off its list (r14); the second router pass
       (``patch_fix.tcl``), which repairs the corner spacing that the first pass leaves
       against its held neighbours, with its allowance check seen to fail at 0
       (``make patch-fix-test``, r15)
     - passes (r15): sign-off's routing and drc pass on the patched layout
   * - 18
     - A clear handshaken at edge h acts in the core at h+1. A word that clips at h sets the
       flag at h and would be cleared at h+1, unseen by any read.
     - serious
     - The outcome is specified against h: a word that leaves at or after h is never lost to
       the clear. The clear register drops the clear when the word that leaves at h clips.
     - bench run ``clip``, with the words at h−2, h and h+2, seen to fail on the released
       RTL and on an RTL that loses the word at h (r13)
     - passes (r13)
   * - 19
     - 0622922 was signed off on a reused build folder and never rebuilt from an empty one.
     - serious
     - Release 1.0.1 is 1d96831, whose layout inputs equal 0622922's and whose ``make
       signoff`` passed from an empty folder. The base is built from it.
     - the base's clean run and its figures (r15)
     - passes (r15): ``make base`` from an empty folder gave SIGNOFF PASS with r11's
       figures

Release 1.2 findings
--------------------

A plan for release 1.2 (the block laid out again from the release 1.1 RTL, with spare cells
for metal-only ECOs, a netlist that the rtl check passes and a clock tree with margin) was
reviewed once by reading, against the statement of work, the project at 7b7ccfd, the kit's
cell list and the sign-off command's help. Release 1.2 as built carries three RTL mends, the
AXI port budgets against ``s_axi_aclk`` and a new layout, and leaves the spare cells and the
tree redesign for a later release. The findings keep the review's numbers.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 21 12

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 20
     - ``make signoff`` of a new layout still builds and reads release 1.0.1: the netlist
       simulation's negative case, the register file report's router markers, the final
       stage and the routed clock reports all default to the base or the patch.
     - serious
     - ``make signoff`` builds only the layout of its own commit. The final stage reads
       ``5_4_balance``, the routed clock reports and the register file markers come from
       this route, and the netlist simulation's negative case runs on a copy of the final
       netlist with the clip flag flop's D tied low. The patch flow is no longer included.
     - ``make signoff`` from an empty build folder with no base in it, and its time (r16)
     - see the README (r16)
   * - 21
     - The island mix names a multiplexer that the kit does not have.
     - serious
     - Not built: release 1.2 has no spare cells.
     - none
     - open
   * - 22
     - A hand-built trunk with ``-clk_nets`` leaves the 88 gated branches unbalanced, and skew
       grows by about 26 ps from estimate to extraction.
     - serious
     - Not built: the tree is the one of release 1.0.1's flow, with the balance stage after
       routing.
     - routed clock report at SS and FF (r16)
     - open
   * - 23
     - The rtl row could go on one passing netlist, although release 1.0.1's final database
       passed while its placed database failed.
     - serious
     - The rtl check is run on files.synth, the placed database and the final database of
       one synthesis, and the row stays while any of them fails.
     - ``--only rtl`` on the three netlists of r16, with their points counts
     - files.synth and the final database pass with 0 points left to random runs. The
       placed database fails as written, because of nets named after ports, and passes with
       the final stage's renaming (r16)
   * - 24
     - No run shows that a spare can be used by metal alone, nor that the ECO session leaves
       clock nets alone.
     - serious
     - Not built: release 1.2 has no spare cells, and no trial use was made.
     - none
     - open
