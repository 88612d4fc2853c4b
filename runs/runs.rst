Runs
====

One row per run that decided something. Timing is at SS with OCV derates and uncertainty,
ideal clocks and placement parasitics, unless the stage says otherwise. Area includes the
five macros (3,170 µm²).

===== ================================ ============== ======== ========== ====== ========== ===== ========== ========
run   stage reached                    commit         WNS (ps) TNS (ps)   hold   overflow   DRC   area (µm²) cells
===== ================================ ============== ======== ========== ====== ========== ===== ========== ========
r01   synthesis, LANES = 2             f3f4435        +151     0          n/a    n/a        n/a   12,545     77,686
r01   synthesis, LANES = 1             bc36e16        +146     0          n/a    n/a        n/a   10,774     62,654
r02   placement, LANES = 2             e739479 (a)    −101.1   −3,621.5   n/a    0 (b)      n/a   13,388     78,240
r02   placement, LANES = 1             e739479        −50.4    −932.9     n/a    0 (b)      n/a   11,491     63,055
r02   placement and repair, LANES = 1  e739479 (c)    −1.7     −2.4       n/a    n/a        n/a   11,494     63,069
r03   clock tree, LANES = 1            1b8a506 (d)    −3.2     −6.5       −201.8 n/a        n/a   n/a        69,734
r03   global route, LANES = 1          1b8a506 (d)    −51.0    −2,268.5   −204.3 0          n/a   n/a        69,734
r03   detailed route, stopped          1b8a506 (d)    n/a      n/a        n/a    n/a        3,065 n/a        n/a
r04   detailed route, stopped          dadec21 (e)    n/a      n/a        n/a    n/a        8,949 n/a        n/a
r05   clock tree and hold at FF        dadec21        −4.7     −4.8       +10.0  n/a        n/a   12,154     69,671
r05   global route                     dadec21        −19.9    −206.2     (f)    0          n/a   n/a        70,009
r06   detailed route, stopped          0b30eb4        n/a      n/a        n/a    n/a        1,473 n/a        n/a
r06   first-pass route, sign-off (g)   0b30eb4 (h)    +5.0     0          −50.7  n/a        (g)   9,020      69,995
r07   hold at FF, then SS (i)          3bdd453        −4.7     n/a        +10.0  n/a        n/a   n/a        69,717
r07   global route                     3bdd453        −22.6    −209.8     (f)    0          n/a   n/a        70,345
r07   detailed route (j)               3bdd453        +19.6    0          (f)    n/a        0     n/a        70,345
r07   sign-off (k)                     dc3250d        +19.6    0          −0.006 n/a        pass  8,968      70,336
r08   ECO reroute, stopped (l)         see (l)        n/a      n/a        n/a    n/a        994   n/a        n/a
r10   hold at FF, then SS (i)          3054eec        −4.3     n/a        +9.7   n/a        n/a   n/a        72,920
r10   global route                     3054eec        −25.7    −263.7     (f)    0          n/a   n/a        73,321
r10   detailed route (m)               3054eec        +12.8    0          +4.2   n/a        0     n/a        73,321
r10   sign-off, make signoff (n)       704c645        +12.8    0          +4.2   n/a        pass  8,981      70,497
r10   ECO of two buffers, stopped (o)  b32ab96        n/a      n/a        n/a    n/a        308   n/a        n/a
r11   clock balance after routing (p)  d4c9426        +12.8    0          +18.0  n/a        n/a   n/a        70,497
r11   sign-off, make signoff (q)       0622922        +12.8    0          +6.1   n/a        pass  8,981      70,497
r12   clean run, stopped (r)           1d96831        n/a      n/a        n/a    n/a        n/a   n/a        n/a
r14   patch, first sign-off (s)        da64dd0        −7.5     −21.5      n/a    n/a        fail  n/a        70,516
r14   patch, sign-off (t)              a72da5b        +13.1    0          +6.4   n/a        fail  8,984      70,516
r15   base from empty folder (u)       1d96831        +12.8    0          +6.1   n/a        pass  8,981      70,497
r15   patch, make signoff (v)          9edb679        +13.1    0          +6.4   n/a        pass  8,984      70,516
r16   global route (w)                 7353efd        −42.8    −714.9     (f)    0          n/a   n/a        73,422
r16   ECO at SS and FF (x)             7353efd        +16.1    0          +0.5   n/a        0     n/a        73,423
r16   first sign-off (y)               561d14a        +16.1    0          +0.5   n/a        pass  8,960      70,599
r16   release sign-off (z)             31f72bc        +16.1    0          +0.5   n/a        pass  8,960      70,599
r17   ECO at SS and FF (aa)            fa37a25        +16.3    0          +0.5   n/a        0     n/a        73,423
r17   sign-off, make signoff (ab)      fa37a25        +16.3    0          +0.5   n/a        pass  8,960      70,599
r18   ECO at SS and FF (ac)            679ebdf        +16.2    0          +0.5   n/a        0     n/a        73,424
r18   release sign-off (ad)            679ebdf        +16.1    0          +0.5   n/a        pass  8,960      70,600
r19   ECO at SS and FF (ae)            8d59594        +16.2    0          +0.5   n/a        0     n/a        73,424
r19   release sign-off (af)            8d59594        +16.1    0          +0.5   n/a        pass  8,960      70,600
===== ================================ ============== ======== ========== ====== ========== ===== ========== ========

(a) The RTL of f3f4435, where ``LANES`` was 2, with the flow scripts of e739479.
(b) Global route of the placed database by the register file report, whole core.
(c) With the setup repair stage (``flow/scripts/repair.tcl``) added in the next commit.
(d) With the clock tree and routing stages (``flow/late.mk``) added in the next commit.
    Hold is at FF; the clock tree row's hold is on the crossings between the two clocks,
    which read short with both corners loaded. The DRC figure is the router's count when it
    was stopped in its first pass.

(e) The global route of r03 with the detailed route stage of dadec21, stopped in its second
    pass. The DRC figure is the router's count at that point.
(f) Hold at global route is judged with both corners loaded, where the crossings between
    the clocks read short, and is taken again at FF alone after routing.

(g) Timing by ``signoff`` on extracted parasitics, worst of every mode and corner. The
    router's own count after its first pass was 14,743; sign-off found 710 shorts and 11 of 14
    DRC rule groups failing (signoff/pending). Area is the cells' area without fill.
(h) With the route stage stopping after its first pass at 14 threads, committed with r06.

(i) Setup from the SS session, hold from the FF one, both on placement parasitics.
(j) Timing from the route stage's own extraction with both corners loaded.
(k) Timing by ``signoff``, worst of every mode and corner; DRC is the kit deck's, and
    routing and LVS pass as well. Area is sign-off's cell area.
(l) ``make eco ECO_REPAIR=1`` on r07's route with the ECO stage of the commit after 2135478,
    stopped in the router's second pass. The DRC figure is the router's count after its
    first pass.

(m) Setup from the ECO stage's SS session, hold from its FF session, each on the flow's
    extraction with one corner loaded. The route took 2 h 33 min at 14 threads beside other
    work.
(n) The clean rebuild of runs/r10_clean_signoff.rst. Timing by ``signoff``, worst of every
    mode and corner. Cells are sign-off's placed cells, taps and fill aside.
(o) ``ECO_BUFFER_NETS`` on a copy of the r10 route, stopped in the router's second pass.
    The DRC figure is the router's count after its first pass.

(p) ``make balance`` on the r10 ECO database at SS, on the ECO stage's extraction; eight
    clock cells changed flavour and no wire moved. ``clk`` at SS went from 357.7 to 344.2 ps
    of insertion and from 99.9 to 73.7 ps of skew (runs/r11_clock_balance.rst).
(q) ``make signoff`` on the r10 build folder with the balance stage, every part passing, and
    ``signoff run --release`` passing. Timing by ``signoff``, worst of every mode and corner.

(r) The project's clean run of release 1.0.1 from an empty folder, stopped in the route
    after the machine's memory limit killed the router three times (runs/r12_release_1_0_1.rst).
(s) The clip flag patched into release 1.0.1's layout (r11's build folder as base) and routed
    over 51 nets with 0 router markers. ``signoff`` failed in lvs (a held M2 wire over the new
    flag register) and in slack (4 endpoints at SS, the flag's wire on ``axi_edge_next_reg``).
(t) The patch with both fixed; ``signoff`` failed in rtl, routing and drc (runs/r14_clip_patch.rst).
(u) ``make base`` from an empty build folder on a new machine: release 1.0.1's own ``make
    signoff`` in its checkout, SIGNOFF PASS with r11's figures; the project's clean run of
    release 1.0.1 (runs/r15_release_1_1.rst).
(v) The patch with its second router pass on that base, and ``make signoff``. Sign-off's
    routing and drc pass; rtl stays open with a 'tool:' reason.

(w) Release 1.2 from an empty build folder (runs/r16_release_1_2.rst). The AXI group's
    worst path reads the AXI registers' latency at the fast corner with both corners loaded.
(x) Setup and hold at SS from the ECO stage's SS session, hold at FF from its FF session.
    The DRC figure is the router's count at the end of the FF session; the SS session had
    left 258.
(y) ``make signoff`` on a copy of the layout; sign-off failed electrical (10 pins over the
    slew limit at SS), and the netlist simulation's negative case did not find the flag flop.
(z) With the slew stage; SIGNOFF OPEN, open: electrical (7 pins at 332 to 339 ps).

(aa) Release 1.2 from an empty build folder (runs/r17_release_1_2_slew.rst), with the
     inverter of the inverted ``test_mode`` resized in the ECO at SS. Every stage up to the
     detailed route equals r16's byte for byte. Columns as in (x).
(ab) ``make signoff``: SIGNOFF FAIL on electrical alone, 3 pins of the inverter's rerouted
     input net at 338 to 366 ps at SS.
(ac) r17's stages up to the detailed route, with a BUFx4 after the inverter in the ECO at
     SS in place of the resize. Columns as in (x).
(ad) ``make signoff`` at the release commit: SIGNOFF PASS, every project part passing.
(ae) Release 1.2 from an empty build folder at 8d59594, whose RTL, constraints and flow
     scripts equal 679ebdf's (runs/r19_release_1_2_clean.rst). The databases from the global
     route to the final one, and the GDS, equal r18's byte for byte. Columns as in (x).
(af) ``make signoff`` of that run: SIGNOFF PASS, every project part passing; ``--release`` at
     691af52: SIGNOFF PASS, 29 passed. Release 1.2 is signed off on this run.

Hold is judged only after the clock tree, and DRC only after routing. Cell counts exclude
the 2,810 tap cells, and from r07 on the five macros too.
