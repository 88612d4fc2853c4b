Full detailed route and sign-off
================================

This run takes the sign-off findings of r06 back into the hold and global route stages and
then lets the router run to its end. The flow is that of commit dc3250d: the tree and
everything before it are those of r05, unchanged.

Changes from r06
----------------

- Port buffers. Sign-off listed 44 inputs without a buffer. The hold stage now gives every
  data input one ``BUFx2`` at its pin when its net has more than one load or a load that is
  not a buffer, which took 40 ports (``band0_valid``, ``rst_n``, ``scan_in[2]``, the AXI
  address, strobe and some data bits, ``test_mode`` and others).
- Hold, one corner a session. The crossings between ``clk`` and ``axi_clk`` were repaired at FF
  alone only, so ``scan_in[2]`` into the ``axi_clk`` chain missed by 32.8 ps at SS. The stage
  now runs at FF and then at SS, each with a 10 ps margin, and the crossings get 15 ps in a
  second call. At 15 ps for every path, the first try put 2,141 buffers in, so it was stopped
  and split.
- Reset pins. Shift mode times ``rst_n`` and ``s_axi_aresetn`` as inputs with a minimum delay
  of 0 at the mean register clock, while the functional constraints carry no hold check from
  them. The hold and global route stages now give them that check (50.7 and 41.7 ps short at
  SS in r06).
- Slew. ``repair_design`` with a 20% margin now runs at global route, after the tree and hold
  buffers (61 pins over 320 ps in r06).
- The router runs up to 40 passes and writes its marker file after each.

Results by stage
----------------

====================== ============================================================
stage                  result
====================== ============================================================
hold at FF             40 port buffers, 34 + 4 hold buffers, hold +10.0 ps (placement)
hold at SS             no buffer needed, hold +16.2 ps, setup −4.7 ps (placement)
global route           34 slew misses repaired (62 buffers), setup −53.6 → −22.6 ps,
                       0 overflow, hold within 10 ps except the crossings
detailed route         0 violations after 7 passes, 1 h 42 min at 14 threads,
                       0 antenna violations
hold ECO, FF and SS    +1.9 ps at FF and +2.4 ps at SS on the extracted layout, so
                       nothing was changed
final and GDS          70,336 cells (taps, fill and macros aside), 48.4% of the free
                       core, 700,217 vias in the GDS
====================== ============================================================

The router's passes::

    pass  kind                violations  elapsed
    0     optimization        14,376      20 min 20 s
    1     optimization         2,012      27 min 48 s
    2     optimization         1,591      19 min 33 s
    3     optimization            49      13 min  8 s
    4     guides tiles             4       7 min 23 s
    5     guides tiles             4           39 s
    6     stubborn tiles           0      13 min 28 s

The r06 attempt was stopped in pass 3, the one that clears most of the markers. The four left
after pass 4 were M3 spacings and one end-of-line keep-out between signal wires and the
supply straps (``net3005`` and ``_049156_``, near x = 49 to 60 µm, y = 107 to 115 µm).

Where the first pass put its markers: 14,376 in all, mostly M2 end-of-line keep-outs, with the
densest 10 µm squares at x = 30 to 60 µm, y = 90 to 115 µm. Those squares hold the coefficient
register file, whose cells are mostly scan flops and AO22 and AO221 read multiplexers
(r06's final DEF).

Wire by layer after routing (µm): M2 67,025, M3 98,641, M4 113,574, M5 34,135, M6 34,850,
M7 5,980, 354,208 in all, with 657,364 vias.

.. image:: r07_route.png

The project's clock report on the extracted layout, one corner a session:

====== ====== ============== ========= ======
domain corner insertion (ps) skew (ps) result
====== ====== ============== ========= ======
clk    SS     345.5          75.9      PASS
clk    FF     218.2          48.7      PASS
axi    SS     319.1          15.5      PASS
axi    FF     188.2          9.0       PASS
====== ====== ============== ========= ======

The ECO stage's first version repaired hold to a 4 ps margin at FF, put in 7 buffers and
started the router again. The router took up every net of the block (track assignment over
300,000 wires), which would have cost another route, so the stage was stopped and now repairs
only real misses.

Sign-off
--------

``make final gds views`` built the final database (86,184 fill and decap cells), the GDS and
every hand-off view from this layout. ``signoff run`` then ran every check in both modes in one
run at 12 jobs, with ``--record`` (runs/signoff.csv). Its lines for what did not pass::

    OPEN  electrical   10 of 13 items passed
          fail slew/func/SS: 10 pins over; worst _102382_/B 0.3372 ns (at most 0.32)
          fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0],
               scan_out[3], scan_out[4], scan_out[5], scan_out[6] and 1 more
    OPEN  slack        34 of 36 items passed
          fail hold/func/SS: -6e-06 ns (at least 0), scan_in[2] to u_axil.refused_count[1]_reg/SI
          fail hold/shift/SS: -6e-06 ns (at least 0), scan_in[2] to u_axil.refused_count[1]_reg/SI
    FAIL  routing, drc, lvs   only for their pending rows, which nothing failed under any more
    SIGNOFF FAIL libeccio_duc (not signed off): 23 passed; failed: routing, drc, lvs;
          open: slack, electrical

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, power, ir, corners, parasitics, clocks, sdc,
constrained, exceptions and goals. The routing, DRC and LVS rows were then removed from
signoff/pending, and the slack and electrical rows carry the new figures.

================================= ==================== ====================
item                              r06 (first pass)     r07 (full route)
================================= ==================== ====================
setup, worst at SS                +5.0 ps              +19.6 ps
hold, worst                       −50.7 ps (shift SS)  −0.006 ps (SS)
hold endpoints missing            1 to 8 per corner    1 at SS
slew misses                       61, up to 0.396 ns   10, up to 0.3372 ns
ports without a buffer            44 inputs            6 ``scan_out``
router's violations               14,743               0
DRC rule groups failing           11 of 14             0
LVS                               710 shorts           pass
================================= ==================== ====================

The project's own scripts on the same database: the floorplan check passes 113 of 113
items, the SLVT share is 0% of 70,336 cells, ``make scan-sim`` shifts all eight chains, and
``make scan-sim-test`` fails on each of its broken netlists as it should. The floorplan
facts script first failed on the routed database (it read wire shapes with a method that
the database does not have, counted fill cells as intruders in the fence, and looked for
the reset synchronizers' first stages straight on the port, now behind the port buffer). It
now decodes each wire, leaves fill and decap out and follows buffers from the port.

Still failing
-------------

The hold miss sits on the port buffer's long wire to the ``axi_clk`` chain: the flow's own
extraction at SS read +2.4 ps there, sign-off −0.006 ps. The slew misses are on the nets
that repair at global route left within its 20% margin. Both, and the six ``scan_out``
buffers, are for the ECO stage.
