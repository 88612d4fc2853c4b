First placement
===============

The placement stages (``make place``) were run on the full netlist, first at ``LANES`` = 2
while the lane count was still open, then at ``LANES`` = 1 from a clean checkout of
e739479 as CI runs it (``make ci``), which took 26 minutes on the machine's cores with
four threads for the flow.

.. image:: r02_first_placement.png

Floorplan
---------

================================= ================================================
item                              value at ``LANES`` = 1
================================= ================================================
die                               200.88 × 125.82 µm (1.60:1)
core                              190.08 × 115.02 µm, 5.4 µm margin
starting utilization              49.6% (7,678 µm² of cells, 3,170 µm² of macros)
capture macros                    south edge, west half, R180 and MX pairs facing
                                  across 10.8 µm channels, ``rd_out`` north
``u_sets``                        west flank of the equalizer fence, pins east
equalizer fence                   54.6 to 115.8 µm in x, 59.7 to 113.7 µm in y
scan chains                       7 on ``clk`` (1,015 or 1,016 flops), 1 on ``axi_clk`` (128)
================================= ================================================

The floorplan check (``make floorplan-check``) passed every item, from utilization, aspect
ratio and pin sides to the macro orientations, the fence and the chains.

Timing before repair
--------------------

Lines from ``3_place_groups.rpt`` and the worst path at ``LANES`` = 1::

    group             wns_ps      tns_ps  failing     ends
    clk                -50.4      -932.9       46    14707
    Startpoint: u_eq.g_lane[0].u_lane.x_op[0]_reg
    Endpoint: u_eq.g_lane[0].u_lane.im_high[9]_reg

The worst paths are the lane's first multiplier stage, a 16 × 6 partial product that
synthesis left at about 750 ps with ideal wires. Placement added the scan flop's setup
(37 ps against 16 ps for the plain flop) and the weak ``SDFHx1`` output driving up to six
loads. At ``LANES`` = 2 the worst path was the HB1 multiplier (−114.7 ps, later −101.1 ps),
with the same cause.

Fix
---

Placement itself only repairs slew and capacitance. A setup repair stage was added after
detailed placement (``flow/scripts/repair.tcl``): sizing and buffering in LVT only, then
legalization with the repair buffers kept in the fence group. It took about a minute.

================ ============ ============
figure           placement    after repair
================ ============ ============
WNS (ps)         −50.4        −1.7
TNS (ps)         −932.9       −2.4
failing ends     46           2
cells resized    n/a          41
buffers added    n/a          17 (3 removed)
================ ============ ============

The aim for this stage was a WNS no worse than −47 ps (5% of the period), which the
repaired database meets. The last two endpoints are left for the repair after the clock
tree, where the clock latencies change the picture anyway.

Not checked
-----------

Hold, the clock tree and routing were not run. The fence holds the history, the
coefficient file and the lane, found by name and fan-out because flat synthesis drops the
unit names on logic cells. The client read registers of the coefficient file are named after
top-level nets and sit outside the fence. The fakeram Liberty views are read once for both
corners (STA-1140 on the second read), which must be settled before hold is judged. SLVT was not used, so its share is 0%.
``signoff run --early`` on the repaired database passed placement (taps), sdc, constrained
and exceptions once the scan ports were given their func-mode budget (they first failed
sdc with no ``[[timing.port]]`` for ``scan_in*`` and ``scan_out*`` in func mode).

Register file report
--------------------

``make rf-report`` on the placed database at ``LANES`` = 1 (before the setup repair), with a
global route of the whole core for the congestion figures::

    Coefficient file, 1 lanes, 3 client ports

    part                     cells  area_um2
    registers                  661     240.9
    write and read logic      2786     262.7
    total                     3447     503.7

    port reader                  ends  slack_ps  worst path
    R0   lane 0 operands           24     454.1  u_eq.tap[0]_reg/QN -> u_eq.g_lane[0].u_lane.c_op[11]_reg/D
    R1   correlator data           40     255.6  u_eq.u_rf.g_port[0].entry[3]_reg/QN -> corr_rd_data[14]_reg/D
    R2   save data                 40     262.5  u_eq.u_rf.g_port[1].entry[3]_reg/QN -> save_rd_data[9]_reg/D
    R3   AXI data                  40     329.9  u_eq.u_rf.g_port[2].entry[3]_reg/QN -> axi_rd_data[29]_reg/D

    figure                                 value
    mean congestion (%)                     33.6
    peak congestion (%)                    100.0
    gcells above 100%                          0
    overflow in the fence (tracks)             0
    overflow in the whole core                 0

At ``LANES`` = 1 the single lane reads through R0 and the correlator, save and AXI clients
have a port each. The read ports have 250 to 450 ps to spare at this stage. The congestion
map of the global route:

.. image:: r02_rf_congestion.png
