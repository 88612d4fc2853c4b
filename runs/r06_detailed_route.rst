Detailed route of the new tree
==============================

The detailed route stage was run on the global route of r05 (0 overflow, setup −19.9 ps) at
eight threads, with no limit on the router's passes. It was stopped during its fourth
pass after 2 hours 8 minutes, because at its rate it would not have ended within the
session. The routed database that follows it, and everything after, comes from a second run
that stops after the first pass (``-droute_end_iter 0``) at 14 threads, so it is a dirty
layout by design.

Results of the full attempt
---------------------------

================= ============ ============ ==========================================
pass              elapsed      violations   largest groups
================= ============ ============ ==========================================
pin access        9 min        n/a
first (0)         35 min 8 s   14,743       M2 end-of-line keep-out 4,461, M2 recheck 2,379
second (1)        49 min 20 s  1,902        M2 end-of-line keep-out 693, M3 spacing 214
third (2)         30 min 7 s   1,473        M2 end-of-line keep-out 555, M3 spacing 149
fourth (3)        stopped      n/a
================= ============ ============ ==========================================

After the third pass the router's count by layer was::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     V6
    CutSpcTbl            0      0      0     41      0     28      0      2      2
    EOL                  0    117      8      0     37      0      3      0      0
    Metal Spacing        6     30    149      0     43      0      6      0      0
    Recheck              2     86     60      0      6      0      0      0      0
    Short                0     54     24      0     27      0      1      0      0
    eolKeepOut           0    555     41      0    133      0     12      0      0

Against r04, the new layer adjustments took M2's wire from 98,167 to 67,026 µm and M5 to
M7 from 48,451 to 75,188 µm, and the first pass ended with 14,743 violations instead of
16,696. The first pass was not faster.

Diagnosis
---------

- The violations that survive are mostly end-of-line keep-outs on M2, the layer of the
  cells' pin access. They fall slowly (1,902 to 1,473 in 30 minutes), which points to local
  pin crowding rather than a lack of tracks, since global route left M2 at 48% of its
  reduced capacity.
- Where they lie was not found: the router writes its violation report only at its end, and
  the stopped run wrote none.

Next
----

Route with the report written every pass (``-drc_report_iter_step``), find where the M2
violations cluster (the fence at 55% density, the capture channels with their hold buffers,
or the clock-gate clusters), spread cells there, and give the route its full time at the
start of a session.

First-pass layout and sign-off
------------------------------

The route stage now stops after its first pass, at 14 threads (25 minutes, 14,743 of the
router's violations, the same count as at eight threads). The final stage filled the rows
(86,306 fill and decap cells), removed the eight tie-low buffers left on the ``scan_out``
nets by scan stitching and their tie, and wrote the database, DEF and netlist. The GDS
(86 MB) has all 710,152 vias of the DEF. ``make views`` built every hand-off view, and
``make scan-sim`` passed all eight chains on the final netlist.

.. image:: r06_route.png

The project's clock report on the extracted layout, one corner a session:

====== ====== ============== ========= ======
domain corner insertion (ps) skew (ps) result
====== ====== ============== ========= ======
clk    SS     345.0          74.3      PASS
clk    FF     220.1          50.2      PASS
axi    SS     321.8          15.5      PASS
axi    FF     190.3          9.3       PASS
====== ====== ============== ========= ======

``signoff`` ran as five ``--only`` groups side by side (timing, layout, decks, logic, and
function with project), with ``--record``. Its lines for the failing checks::

    FAIL  slack        30 of 36 items passed
          fail hold/shift/SS: -0.050675 ns, rst_n to u_clkrst.u_core_sync.first_stage_reg/D
          fail hold/func/SS: -0.032847 ns, scan_in[2] to u_axil.refused_count[1]_reg/SI
    FAIL  electrical   10 of 13 items passed
    FAIL  routing      4 of 40 items passed
    FAIL  lvs          6 of 7 items passed (710 shorts)
    FAIL  drc          3 of 14 items passed
    FAIL  equiv, rtl, structure, crossings, gatesim
    ERROR power, ir    the workload fails on the final netlist

Setup passes at every corner in both modes (+5.0 ps at SS). The equivalence, gate-level and
power failures have one cause: the tree stage took the ``s_axi_aclk`` port off the AXI gate's
net, which kept the port's name, so the written netlist joins the two. ``make final`` now
renames a net that carries a port's name without being on the port. It was not run again in
this session, and neither were the checks that failed on it.

After the rename, ``make final gds`` was run again and ``signoff run --only
equiv,rtl,structure,crossings,gatesim`` passed every item of those checks on the new database
(its only failures were the pending rows it left empty, which were then removed).
``signoff run --only power,ir`` then passed on it too: 49.5 mW on the workload (24.1 mW of
it the fakerams, as stated in the limits) and 1.36% static drop (9.5 mV), an estimate since
the fakerams' power is only what is stated for them.
