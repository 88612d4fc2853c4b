Integration notes
=================

Libeccio-DUC is delivered as one flat ASAP7 hard macro, ``libeccio_duc``, for eight
instances on the SoC, one per transmit antenna. These notes give what the SoC needs to
place, clock, reset, test and power each instance. The ports and registers are specified
in the Libeccio-DUC interface. Every figure below comes from the run r19 of release 1.2,
a layout of the whole block from synthesis. Its outline, pins and macro places are those of
the earlier releases.

Views
-----

``make views`` builds the hand-off views from the signed-off database into
``build/flow/views/``. Each Liberty view and each SPEF is written in a session with its
corner alone.

========== ====================================== ============ =================================================
view       file                                   size         note
========== ====================================== ============ =================================================
layout     ``libeccio_duc.gds``                   84.8 MB      kit cells, fakeram abstracts as instances
abstract   ``libeccio_duc.lef``                   41.9 kB      pins, obstructions on M1 to M8, supply pins on M9
timing, SS ``libeccio_duc_ss.lib``                194.1 kB     0.63 V, 100 °C
timing, FF ``libeccio_duc_ff.lib``                193.5 kB     0.77 V
netlist    ``libeccio_duc.v``                     7.8 MB       flat, with scan
parasitics ``libeccio_duc_ss.spef``, ``_ff.spef`` 96.7 MB each one set of RC rules for both
func SDC   ``libeccio_duc_func.sdc``              100.5 kB     stands alone
shift SDC  ``libeccio_duc_shift.sdc``             99.2 kB      stands alone
========== ====================================== ============ =================================================

The kit's extraction rules have one corner, so the two SPEF views carry the same parasitics
and differ only in their header. Sign-off, too, serves both corners with one set of RC rules.

The Liberty views are written from an SDC without port drivers, loads or I/O delays,
because the model would otherwise count the driver into every input arc and the load into
every output arc, and the SoC adds its own of both. ``make views-check`` compares arcs of
each Liberty view with the block's own timing at the same corner and fails beyond 10 ps. It
was seen to fail on a copy of the SS view whose setup arc of ``band0_iq[0]`` was moved by
50 ps.

========================== ===== ====== ==================== ===================
arc                        edges corner worst bit            model − block
========================== ===== ====== ==================== ===================
band input setup           132   SS     ``band1_iq[26]``     0.0 ps
band input setup           132   FF     ``band1_iq[26]``     0.0 ps
AXI input setup            122   SS     ``s_axi_araddr[4]``  0.0 ps
AXI input setup            122   FF     ``s_axi_wdata[28]``  0.0 ps
``out_iq`` clock to output 64    SS     ``out_iq[12]``       +0.16 ps (419.9 ps)
``out_iq`` clock to output 64    FF     ``out_iq[12]``       +0.16 ps (249.9 ps)
``s_axi_aclk`` latency     2     SS     falling edge         +0.13 ps (335.0 ps)
``s_axi_aclk`` latency     2     FF     falling edge         +0.13 ps (199.0 ps)
========================== ===== ====== ==================== ===================

Eight edges of AXI address bits that reach no register have neither a path nor an arc.

Outline and pins
----------------

The die is 200.88 × 125.82 µm (25,275 µm²). Signals use M1 to M7. The abstract obstructs M1
to M7 over the whole outline and M8 where the block's own straps run. M9 carries only the
block's supply pins, and the rest of M9 is left to the SoC.

===== ===== ================================================================ ====
edge  layer ports                                                            pins
===== ===== ================================================================ ====
west  M6    ``band0_*``, ``band1_*``, ``fb_*``, ``clk``                      101
east  M6    ``out_iq``, ``out_valid``                                        33
north M5    ``s_axi_*``, ``s_axi_aclk``, ``s_axi_aresetn_out``               109
south M5    ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode`` 19
===== ===== ================================================================ ====

``clk`` enters on the west edge on M6, 1.98 µm above the southwest corner. The clock
generator should sit at that corner, so that the SoC's wire to each instance stays short.

Clocks
------

- The tree inside is built from ``clk``. Its insertion delay, from the pin to the register
  clock pins on the extracted layout, is given below for the SoC's tree balancing across the
  eight instances.

  =========== ====== ========= =============== ======= ==========================
  domain      corner registers insertion delay skew    limits
  =========== ====== ========= =============== ======= ==========================
  ``clk``     SS     7,108     345.0 ps        68.9 ps 350 and 80 ps, met
  ``clk``     FF     7,108     225.1 ps        52.3 ps met
  ``axi_clk`` SS     130       323.6 ps        13.3 ps 420 and 80 ps, met
  ``axi_clk`` FF     130       189.2 ps        8.0 ps  met
  =========== ====== ========= =============== ======= ==========================

  The insertion delay is the latest register clock pin's, and the skew the spread between
  the latest and the earliest, on the flow's extraction of the routed database (r19).
- After routing, eleven clock cells were moved to SLVT to bring ``clk`` within its targets
  (369.2 ps and 93.1 ps before). They have the footprint of their LVT twins. The rest of
  the block is LVT.

- ``s_axi_aclk`` is ``clk``/2, forwarded from the internal AXI clock gate. The AXI bridge
  for this instance must be clocked from it. The block times every AXI input and output
  against ``s_axi_aclk`` at its port, so the 940 ps that the statement of work allows
  outside each way count from the edge that the bridge sees, 335.0 ps after ``clk`` at the
  pin at SS and 199.0 ps at FF. In the Liberty views the AXI ports' arcs are related to
  ``clk``, through the gate, and ``s_axi_aclk`` has an arc from ``clk`` (its latency). The
  SoC defines ``s_axi_aclk`` again as a generated clock on the instance's output pin,
  divided by 2 from ``clk``, and times the bridge against it.
- ``s_axi_aclk`` stops while ``rst_n`` is low, because the divider is held.

Resets
------

- ``rst_n`` and ``s_axi_aresetn`` are asynchronous, active low, and must be at least 4
  ``clk`` cycles long. Both are synchronized inside by two flip-flops on ``clk``.
- A core reset takes effect at the third ``clk`` edge after ``rst_n`` falls. An AXI write
  handshaken on that edge is refused (SLVERR, or DECERR outside the map), and one taken earlier but not yet acted on
  by the core is dropped.
- An AXI reset alone carries out every register write, command and ``STATUS`` clear whose
  handshake came before the ``s_axi_aclk`` edge at which ``s_axi_aresetn_out`` falls, even
  when it drops the response. A handshake on that edge is neither answered nor carried out.
- The AXI bridge must take its reset from ``s_axi_aresetn_out``, which is registered on
  ``axi_clk``. It is asserted for at least two ``s_axi_aclk`` edges after every request on
  ``s_axi_aresetn``, including one that lies inside or ends with a core reset. A bridge reset
  from ``s_axi_aresetn`` directly can be missed, because ``s_axi_aclk`` does not run during
  a core reset.
- The two resets may come in any order. An AXI reset that lies inside a core reset, or ends
  with it, is still seen, because it is stretched until two ``axi_clk`` edges have passed
  with it asserted. An AXI reset alone leaves the datapath running with its settings and
  coefficients. A core reset alone stops it and returns every setting and coefficient to its
  reset value, and the AXI side keeps its state.

Test
----

- ``test_mode`` = 1 holds both resets inactive and ungates the AXI clock. ``scan_en`` = 1
  shifts on ``clk``. In functional mode ``scan_en`` and ``test_mode`` must be tied low.
- Every flip-flop is on one of eight chains, from ``scan_in[i]`` to ``scan_out[i]`` on the
  south edge. Chains invert, because the scan flip-flop has only QN.

  ======= =========== ==========
  chain   domain      flip-flops
  ======= =========== ==========
  0, 1    ``clk``     1,015 each
  2       ``clk``     1,016
  3       ``axi_clk`` 130
  4       ``clk``     1,015
  5       ``clk``     1,016
  6       ``clk``     1,015
  7       ``clk``     1,016
  ======= =========== ==========

  ``make scan-sim`` shifts every chain on the final netlist. The chain list of the final
  database is ``build/flow/scan_chains.txt``.

- The ``shift`` SDC times shift at 100 MHz.

Power
-----

- The supply pins are the VDD and VSS straps on M9. Below them the grid has M8 and M9
  straps, M5 and M6 straps and M1 and M2 follow-pins. M8 and M9 carry power only.
- Power per instance is 49.2 mW on the bench's workload at TT, mode ``func`` (internal
  29.1 mW, switching 10.2 mW, leakage 0.7 mW; clock network 5.8 mW). The five fakerams add
  24.1 mW of it from their stated power, so the figure is an estimate. The SoC's eight
  instances draw about 394 mW. The activity comes from a simulation without cell delays,
  so glitch power is not counted.
- The static drop inside the block is at most 1.33% (9.3 mV) at TT, with ideal supplies on
  the nine M9 straps of each rail. That leaves about 1.6% of the 3% budget per rail for the
  SoC's grid and bumps.

Register file
-------------

The coefficient file is a fenced region with 4 read and 2 write ports. ``make rf-final``
times it on the final database with sign-off's SS parasitics:

==== ===================================== ==== ===========
port path                                  ends slack at SS
==== ===================================== ==== ===========
R0   tap to lane 0 ``c_op``                24   +424.8 ps
R1   entry to ``corr_rd_data``             40   +120.7 ps
R2   entry to ``save_rd_data``             40   +124.2 ps
R3   entry to ``axi_rd_data``              40   +246.9 ps
W0   ``u_corr`` to storage                 42   +236.7 ps
W1   ``u_ctrl``, ``u_setstore`` to storage 70   +179.0 ps
==== ===================================== ==== ===========

The file itself (storage, read ports and write logic) takes 564.9 µm² in 3,673 cells, 781
of them registers. Beside it the sample history takes 270.8 µm² and lane 0 1,022.0 µm².
Global route left no overflow over the fence (9,682 gcells, mean congestion 67.5%). The
router's earliest marker file, after its second pass, had 17.4 markers per 100 µm² over the
fence and 10.6 outside, all of which the later passes removed.

Estimates
---------

The five fakerams have a typical-corner timing view only, which the flow and sign-off use
at every corner with a 10% cell-delay derate, and a stated power. Every figure that involves
a macro pin is therefore an estimate: setup and hold at the macro pins, the insertion delay
to their clock pins, the Liberty arcs through them, and the power and drop figures.
