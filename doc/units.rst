Units and their interfaces
==========================

The top level ``rtl/libeccio_duc.sv`` instantiates every unit and fixes its ports. This note
gives the timing of the signals between units. A cycle "(k, k+1)" is the ``clk`` cycle
between edges k and k+1. A pulse is high for one cycle.

============== ================= ==========================================================
instance       module            function
============== ================= ==========================================================
u_clkrst       duc_clkrst        divider, AXI clock gate, reset synchronizers, AXI reset stretch
u_input        duc_input         band and feedback input registers, rate check
u_eq           duc_eq            scheduler, history, coefficient file, lanes, release
u_hb0, u_hb1   duc_hb            HB1, HB2 and HB3 of one band
u_mixer        duc_mixer         two phase accumulators (duc_nco), one shared mixer
u_combine      duc_combine       composite slots, sum and saturation, output registers
u_capture      duc_capture       reference and feedback capture, u_ref0/1 and u_fb0/1
u_corr         duc_corr          block LMS correlator and coefficient write-back
u_setstore     duc_setstore      save and restore of four sets, u_sets
u_ctrl         duc_ctrl          core-side settings, command state, busy, W1 and AXI read mux
u_axil         duc_axil          AXI4-Lite slave, register decode, refusal, REFUSED counter
============== ================= ==========================================================

Wrappers: ``duc_sram_256x64`` (``fakeram_256x64``), ``duc_sram_128x64``
(``fakeram7_128x64``), ``duc_icg`` (ICG cell) and ``duc_sync`` (two-stage synchronizer).

Clocks and resets
-----------------

- ``core_rst`` is the synchronized core reset, active high, used synchronously in the
  ``clk`` domain.
- ``axi_rst`` is the stretched AXI reset, active high, a ``clk``-domain register used
  synchronously by the ``axi_clk`` registers.
- ``axi_edge_next`` is high in a cycle that ends with an ``axi_clk`` rising edge. Core
  registers that take AXI-domain signals load only at edges that end a cycle where it is
  low, so each AXI-domain pulse (two ``clk`` cycles long) is taken once. While the core is
  in reset it is low and ``axi_clk`` is stopped.
- In ``test_mode`` both resets are inactive and ``axi_edge_next`` is ignored by the clock
  gate.

Datapath
--------

- ``x0_valid`` / ``x1_valid`` are pulses in cycle (t, t+1) for a sample accepted at edge t,
  with ``x*_iq`` stable until the next accepted sample. ``fb_out_*`` likewise for feedback.
- ``y0_valid`` / ``y1_valid`` are pulses in cycle (t+21, t+22).
- ``h0_valid`` / ``h1_valid`` are pulses in cycles (t+37+2j, t+38+2j), j = 0 to 7.
- ``slot_phase`` is ``axi_edge_next``: the output edges are the ``axi_clk`` edges. The
  mixer and the combiner together meet the pairing rule with L_0 = 44 and L_1 = 45.

Coefficient file ports
----------------------

- Write ports W0 and W1: the requester raises ``req`` with ``entry`` and ``data`` (and, for
  W1, ``en_i`` / ``en_q``) and holds them. The first edge at which the file sees ``req``
  high is the request edge r. The file commits at edge c (the commit rule in the
  specification) and raises ``ack`` in cycle (c, c+1). The requester lowers ``req`` or
  presents the next request at edge c+1, and the file never commits one port at two
  consecutive edges.
- Read clients (correlator, save, AXI): the same handshake, with ``ack`` and ``data``
  together in one cycle. At ``LANES`` = 2 the correlator has its own port (R2), and save and AXI
  share the last port, save first. At ``LANES`` = 3 all three share R3 in the order
  correlator, save, AXI; at ``LANES`` = 1 each has its own port.

Capture macros
--------------

- The correlator drives ``ref_rd_en`` and ``ref_rd_addr`` from registers. With them set at
  edge k, ``ref_rd_data`` holds the word in cycle (k+2, k+3). Address bit 8 selects
  ``u_ref1``, bits 7:0 the word. ``fb_rd_*`` is the same for ``u_fb0`` and ``u_fb1``.

Commands
--------

- The AXI slave registers an accepted write at the handshake edge h, so ``reg_wr``,
  ``cmd`` and ``status_clear`` are pulses of one ``axi_clk`` cycle, from h to h+2, and
  ``u_ctrl`` takes them at edge h+1.
- ``capture_start``, ``update_start``, ``save_start`` and ``restore_start`` are pulses in
  cycle (h+5, h+6). The capture takes band samples from those that enter at edge h+6
  onwards. Tap k's write request reaches W0 at edge h+24+1024·(k+1).
- ``engine_abort`` is a pulse. ``capture_done``, ``capture_error``, ``update_done`` and
  ``set_done`` are pulses when the engine has gone idle.
- ``busy`` is a ``clk``-domain register, set at h+1 by an accepted command and cleared when
  the engine reports done or error, after an abort, or by the core reset. The AXI slave
  reads it at the handshake edge to decide on a refusal.
- Coefficient access from AXI uses a four-phase handshake: ``coef_req`` (AXI domain) is
  held until ``coef_done`` (core domain) is seen, and ``coef_done`` is held until
  ``coef_req`` falls. ``coef_rdata`` holds the requested half, valid with ``coef_done``.
