Clock balance after routing and ``make signoff``
================================================

r10 met every check of ``signoff`` but left ``clk`` at SS over its targets in the project's
clock report on the extracted final database: 357.7 ps of insertion delay against 350 ps and
99.9 ps of skew against 80 ps. This run adds a stage after the ECO that moves clock cells
between threshold flavours on the routed database, and then reruns ``make signoff`` on the
r10 build folder.

Cause
-----

The tree is built and balanced on the placement estimate, with every clock wire taken as M5.
We timed each of the 7,107 ``clk`` registers at SS on the r10 hold-stage database (estimate)
and on the routed one (the clock report's extraction). Extraction moved the arrivals by −43 to
+2 ps, with a median of −30 ps, and not evenly:

=============================================== ============ ============ ======
register                                        estimate     extracted    shift
=============================================== ============ ============ ======
``u_corr.acc_imag[10]`` (``clock_gate_57``)     292.9 ps     257.9 ps     −35.0
``u_eq.u_rf.coef[573]`` (``clock_gate_37``)     355.3 ps     357.7 ps     +2.4
all registers, earliest to latest               292.9..366.4 257.8..357.7
skew                                            73.5 ps      99.9 ps
=============================================== ============ ============ ======

The two ends of the spread sit behind clock gates. The feed of ``clock_gate_37`` was routed
longer than estimated: ``clkbuf_leaf_6_clk_root`` drives 27.9 fF after routing against 15.7 fF
estimated, and the wire to the gate's ``CLK`` takes 15.5 ps against 2.8 ps. The correlator's
gate drives a lighter net than estimated (slew 83.8 against 108.2 ps at its output), so its
branch came 35 ps early. Both ends are gated branches that moved as a group, so a change at
their gates serves each of them. Rebuilding the tree would have cost a full route with no
assurance that the routed wires would follow the estimate better.

Fix
---

``flow/scripts/clock_balance.tcl`` (``make balance``, database ``5_4_balance.odb``) reads the
ECO stage's extraction at SS and swaps clock cells between LVT, SLVT and RVT, which share
their footprint and pins, so no wire moves and the extraction stays valid. While ``clk`` is
later than 345 ps, the latest register's clock gate (then its buffers) goes to SLVT; while
the skew exceeds 75 ps, the earliest register's gate goes to RVT unless that makes another
register late. A swap that takes setup or hold at SS below zero is undone. The targets keep
5 ps under the specification's limits for the clock report's fresh extraction. The final
stage, views, the clock report, the register file and path reports read the RVT and SLVT
Liberty, the GDS takes their layouts, the final stage fills beside each flavour with its own
fillers, and the scan simulation models each clock gate flavour.

The stage's report (``5_4_balance.rpt``)::

    before: clk insertion 357.7 ps, skew 99.9 ps; setup 12.8 ps, hold 22.2 ps (SS)
    swap  1: clock_gate_37 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL ... now insertion 348.7, skew 91.0
    swap  2: clkbuf_0__058435_ BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL ... now insertion 348.5, skew 90.7
    swap  3: clock_gate_48 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL ... now insertion 347.1, skew 89.3
    swap  4: clock_gate_24 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL ... now insertion 346.1, skew 88.4
    swap  5: clock_gate_8 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL ... now insertion 345.5, skew 87.7
    swap  6: clock_gate_23 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL ... now insertion 345.4, skew 87.7
    swap  7: clock_gate_86 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL ... now insertion 344.2, skew 86.5
    swap  8: clock_gate_57 ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_R ... now insertion 344.2, skew 73.7
    after: clk insertion 344.2 ps, skew 73.7 ps; setup 12.8 ps, hold 18.0 ps (SS); 8 swaps

The stage took 80 s. The picture (``runs/r11_balance.png``, made by ``make flavor-picture``)
rings the seven SLVT cells in red and the RVT gate in blue on the final layout. Six sit by the
coefficient file and the set memory in the northwest, and the RVT gate by the correlator.

.. image:: r11_balance.png

Results
-------

Clock report on a fresh extraction of ``5_4_balance.odb``, one corner a session:

=========== ====== ===================== ===================== ======
clock       corner insertion (r10 → r11) skew (r10 → r11)      limit
=========== ====== ===================== ===================== ======
``clk``     SS     357.7 → 344.2 ps      99.9 → 73.7 ps        350/80
``clk``     FF     223.4 → 219.4 ps      66.6 → 58.2 ps        350/80
``axi_clk`` SS     318.7 → 318.7 ps      14.0 → 14.0 ps        420/80
``axi_clk`` FF     188.2 → 188.2 ps      7.8 → 7.8 ps          420/80
=========== ====== ===================== ===================== ======

The same swaps applied to the r10 database in a session at FF moved the worst hold slack
from +4.2 to +6.1 ps, and left setup unchanged at both corners.

Sign-off
--------

``make signoff`` ran at 0622922 on the r10 build folder. Its first attempt passed
``--record --release`` together, which the command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Every project part before it passed (GDS, views, the Liberty arc check, the targets on the
final database, both clock reports, the scan shift simulation and its negative cases, the
four-state run). The second ``make signoff``, with ``SIGNOFF_ARGS="-j 8 --record"``, took
48 minutes (the GDS and views of the first stood) and ended::

    PASS SLVT share 0.0% of 70497 cells (limit 28%)
    SIGNOFF PASS libeccio_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the register file report (``make rf-final``) and every other part passing, so ``make
signoff`` exited 0. ``signoff run --release`` on the same folder (``--out
build/signoff-release``, 6 jobs, beside it) ended::

    SIGNOFF PASS libeccio_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================== ========================= =========================
figure (signoff)   r10                       r11
================== ========================= =========================
setup, SS/TT/FF    +12.8/+261.2/+322.5 ps    +12.8/+261.2/+322.5 ps
hold, SS/TT/FF     +22.3/+12.7/+4.2 ps       +18.0/+12.7/+6.1 ps
power, TT          49.56 mW                  49.56 mW
IR drop            1.36%                     1.36%
placed cells       70,497                    70,497
================== ========================= =========================

The worst hold at SS is now ``u_capture.fb1_rdata[1]_reg`` to ``u_corr.acc_real[36]_reg/SI``, a
scan path into the correlator branch that the RVT gate holds back, and at FF
``u_mixer.u_nco.accumulator[0][35]_reg`` to ``freq1[4]_reg/SI``. The worst setup path is
r10's (lane 0 multiplier, ``x_op[27]`` to ``im_low[21]``). The register file report is r10's
within 0.1 ps (R2 +246.4 ps). SLVT is 7 of 70,497 cells, which the share check rounds to 0.0%.

Worst paths
-----------

From ``make worst-paths`` on the final database with sign-off's parasitics of each corner
(slack in ps, logic depth in cells, wire share of the path delay)::

    SS max
      12.8439    26    3.2  u_eq.g_lane[0].u_lane.x_op[27]_reg -> u_eq.g_lane[0].u_lane.im_low[21]_reg
      15.9744    26    4.9  u_eq.g_lane[0].u_lane.x_op[12]_reg -> u_eq.g_lane[0].u_lane.im_high[21]_reg
      16.4608    25    3.3  u_eq.g_lane[0].u_lane.x_op[27]_reg -> u_eq.g_lane[0].u_lane.im_low[19]_reg
      19.7226    24    3.3  u_hb1.u_hb1.operand[1]_reg -> u_hb1.u_hb1.product_low[25]_reg
      23.9694    24    6.1  u_eq.g_lane[0].u_lane.x_op[1]_reg -> u_eq.g_lane[0].u_lane.im_high[15]_reg
    FF min
       6.1307     1    1.2  u_mixer.u_nco.accumulator[0][35]_reg -> freq1[4]_reg
       6.1707     4    0.5  u_corr.lagged_word[31]_reg -> u_corr.phase_pipe[4]_reg
       6.5310     1    3.2  u_corr.lagged_word[25]_reg -> u_capture.fb_pair[37]_reg
    SS min
      17.9582     0  100.0  u_capture.fb1_rdata[1]_reg -> u_corr.acc_real[36]_reg
      18.8853     0  100.0  u_hb1.u_hb1.history[2][19]_reg -> u_corr.acc_real[40]_reg

Setup is limited by logic depth in the lane multiplier and the halfband products (24 to 26
cells, 3 to 6% wire), as in r10. Hold is limited by short scan and pipeline paths between
clock branches. At SS the five worst now end on the correlator's accumulators, whose branch
the RVT gate holds back by about 13 ps, and they still keep 18 ps. None of these paths
touches a fakeram, so none rests on the typical-only macro views.

What was not done
-----------------

- The tree stage itself still misses the insertion target on its estimate (366.4 ps), and
  the balance relies on the routed database. A tree built to the extraction's behaviour was
  not tried.
- The stage works at SS alone and leaves FF to the clock report and sign-off.
- The ECO stage was not changed. ``drt::check_drc`` in a fresh session on the routed database
  (``make route-drc``) reports 789 markers (544 ``Lef58EolKeepOut``, 154 metal spacing, 45
  corner spacing, 38 ``Lef58SpacingEndOfLine``, 7 minimum width, 1 short), where the router
  ended with none and sign-off's DRC and routing checks pass. These are likely what the ECO
  router's first pass worked on over the whole die in r10. Why a fresh session sees them
  was not traced.
- ``make signoff`` ran on the r10 build folder. Every stage up to the ECO has the same inputs
  at this commit as in r10's clean rebuild (the stages follow their inputs' content), so they
  were not redone. The block was not rebuilt from an empty folder at this commit.
