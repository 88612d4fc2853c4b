First clock tree and global route
=================================

The clock tree, global route and detailed route stages (``flow/late.mk``) were run once on
the repaired placement at ``LANES`` = 1 (runs r02), with eight threads. The clock tree and
global route ran to the end. Detailed route was stopped by hand after 16 minutes, during its
first pass (30% done, 3,065 violations, 14.7 GB and growing), so there is no routed
database, no DRC count and no routed picture.

.. image:: r03_clock_tree.png

Results
-------

========================================= ============ ===================== ==============
figure                                    before tree  tree, after repair    global route
========================================= ============ ===================== ==============
setup WNS / TNS at SS (ps)                −1.7 / −2.4  −3.2 / −6.5           −51.0 / −2,268.5
hold WNS, ``clk`` group, FF (ps)          n/a          +9.9                  −21.3
hold WNS, ``clk``/``axi_clk`` paths (ps)  n/a          −201.8 (see below)    −204.3
cells, taps aside                         63,069       69,734                69,734
hold buffers                              n/a          5,186                 n/a
overflow                                  n/a          n/a                   0
========================================= ============ ===================== ==============

The project's clock report (``make clock-report``) at the tree:

====== ====== ============== ========= ======
domain corner insertion (ps) skew (ps) result
====== ====== ============== ========= ======
clk    SS     378.3          127.7     FAIL (limits 350 and 80)
clk    FF     233.7          76.5      PASS
axi    SS     423.8          67.5      FAIL (limit 420)
axi    FF     357.6          39.1      PASS
====== ====== ============== ========= ======

The report was seen to fail on the database without a tree (``make clock-report-test``,
``clk`` at SS reads 8,270 ps of insertion there).

Diagnosis
---------

- The first tree run put 20 delay buffers (340 ps) ahead of the AXI clock gate, which
  gave −320 ps of setup and −580 ps of hold over 2,612 endpoints. The kept run builds the
  tree with ``-no_insertion_delay``.
- The specification's trunk on M6 and M7 from the southwest corner to the centre of the
  core domain was not built. The stock tree starts at the ``clk`` pin in the corner and
  balances gated and ungated branches only coarsely, which gives the insertion and skew
  misses at SS. The same spread makes most of the 5,186 hold buffers, many of them on scan
  paths.
- With both corners loaded, ``axi_clk`` carries the slow corner's latency up to its gate at
  the fast corner too, so the crossings between ``clk`` and ``axi_clk`` read 150 to 200 ps
  short of hold. The tree stage leaves those crossings out of hold repair, so their hold is
  unchecked until the corners are timed one at a time, as sign-off does.
- ``s_axi_aclk`` is driven straight from an ``ICGx1`` with 229 ps of slew at the gate's
  output. It was neither repaired nor checked.
- Global route used adjustments of 0.35 on M2 and 0.25 on M3 to M7, with signals on M2 to
  M7, and had no overflow. Setup at global route reads −51 ps and was not repaired there.

Next
----

Our own trunk and a balanced gated tree, one-corner hold judgement for the crossings, a
buffer at ``s_axi_aclk``, setup repair after global route, and a detailed route given its
full time on eight threads.
