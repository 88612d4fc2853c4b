Libeccio-DUC interface
======================

This is what can be seen at the ports and registers of ``libeccio_duc``, in enough detail
to verify the block from. The arithmetic and the latencies are in the specification
(``specification.rst``). Times are in ``clk`` cycles unless stated.

Ports
-----

================== ===== ===== ============ ======================================================
port               dir   bits  clock        function
================== ===== ===== ============ ======================================================
clk                in    1                  core clock, 1062.5 MHz
rst_n              in    1     async        core reset, active low, at least 4 cycles
band0_iq           in    32    clk          band 0 sample, I in 31:16, Q in 15:0
band0_valid        in    1     clk          band 0 sample present, at most once per 16 cycles
band1_iq           in    32    clk          band 1 sample
band1_valid        in    1     clk          band 1 sample present
fb_iq              in    32    clk          feedback sample from the observation receiver
fb_band            in    1     clk          band of the feedback sample
fb_valid           in    1     clk          feedback sample present
out_iq             out   32    clk          composite sample
out_valid          out   1     clk          high on every second cycle from the core reset
s_axi_aclk         out   1                  AXI clock, ``clk``/2, clocks the SoC's AXI bridge
s_axi_aresetn      in    1     async        AXI reset, active low, at least 4 ``clk`` cycles
s_axi_aresetn_out  out   1     s_axi_aclk   stretched AXI reset for the bridge, active low
s_axi_aw*, w*, b*  both  \-    s_axi_aclk   AXI4-Lite write channels, 12-bit address, 32-bit data
s_axi_ar*, r*      both  \-    s_axi_aclk   AXI4-Lite read channels
scan_en            in    1     static       scan shift enable
test_mode          in    1     static       test mode: resets held inactive, AXI clock ungated
scan_in[7:0]       in    8     clk          scan chain inputs
scan_out[7:0]      out   8     clk          scan chain outputs
================== ===== ===== ============ ======================================================

Every input is sampled and every output driven on the rising edge of its clock. AXI
signals belong to ``s_axi_aclk``: the bridge clocks its side from that port, and
``s_axi_aresetn_out`` must be its reset, because ``s_axi_aclk`` stops during a core reset
and the bridge would otherwise get no edge while ``s_axi_aresetn`` is low.

Sample streams
--------------

- A band sample is taken at an edge where its valid is high. It is accepted if at least 16
  edges have passed since the band's previous accepted sample, or if it is the first since
  the core reset. Otherwise it is dropped and the band's rate error bit in ``STATUS`` is
  set. Data is ignored while valid is low.
- Feedback samples are taken at every edge where ``fb_valid`` is high. They matter only to
  a running capture.
- ``out_valid`` is low in the first cycle after the core reset ends and then alternates.
  The output edges, after which ``out_valid`` is high, are exactly the rising edges of
  ``s_axi_aclk``.
  ``out_iq`` is 0 while no band sample is assigned to a word. The assignment of each band's
  samples to output words is in the specification (composite pairing): a band sample that
  enters at edge t reaches the outputs from edge t+44 (band 0) or t+45 (band 1) onwards.
- While the core is in reset, ``out_valid`` is low and nothing is accepted.

AXI4-Lite slave
---------------

The slave has one write and one read in flight at most. Each channel is independent of
the other.

- Write: ``awready`` and ``wready`` are high while no write is in progress, so a write
  whose ``awvalid`` and ``wvalid`` are high together is taken at the first ``s_axi_aclk``
  edge, the handshake edge. A channel that arrives alone is taken and held until the other
  arrives, and the later of the two is then the handshake edge. ``bvalid`` follows one or
  more cycles later and stays high until ``bready``, and the next write is taken after
  that.
- Read: ``arready`` is high while no read is in progress, and ``rvalid`` follows one or
  more cycles after the handshake and stays high until ``rready``.
- Responses: OKAY (0), SLVERR (2) and DECERR (3). A write that gets an error changes
  nothing. Reads and writes of a mapped register answer within 4 cycles of ``s_axi_aclk``
  after the handshake, except a coefficient access, which answers once the coefficient
  file has served it, within 16 cycles of ``s_axi_aclk``.
- While the AXI domain is in reset, ``awready``, ``wready``, ``arready``, ``bvalid`` and
  ``rvalid`` are low. A request that is valid in the first ``s_axi_aclk`` cycle after the
  reset ends is accepted in that cycle.

Register map
------------

Addresses are byte addresses, and address bits 1:0 are ignored. Bits not listed read as 0
and are ignored on write. A write whose ``wstrb`` is not 4'b1111 gets SLVERR. An address
outside the map gets DECERR. A write to a read-only register gets SLVERR.

=============== ============== ====== ====================================================
address         name           access content
=============== ============== ====== ====================================================
0x000           ID             RO     0x4C44_0001 + (LANES << 8)
0x004           STATUS         RO/W1C see below
0x008           REFUSED        RO     15:0 count of refused writes, saturating at 0xFFFF
0x00C           COMMAND        WO     2:0 operation, 4 band, 9:8 set; reads as 0
0x010           NCO_FREQ0      RW     31:0 frequency word of band 0
0x014           NCO_FREQ1      RW     31:0 frequency word of band 1
0x018           STEP           RW     2:0 band 0 step field s0, 6:4 band 1 step field s1
0x01C           CAPTURE_OFFSET RW     9:0 feedback samples skipped at capture start
0x400 + 4e      COEF_I         RW     19:0 I part of coefficient entry e, read sign-extended
0x600 + 4e      COEF_Q         RW     19:0 Q part of coefficient entry e, read sign-extended
=============== ============== ====== ====================================================

Coefficient entry e = b·T + k is tap k of band b, for e < 16·LANES. Higher entries are
outside the map. The step of band b is 2^−(8+s_b).

STATUS:

==== ================= ====== ============================================================
bit  name              access meaning
==== ================= ====== ============================================================
0    busy              RO     a capture, update, save or restore is running
3:1  busy_op           RO     the running operation's code, 0 when idle
4    capture_valid     RO     the last capture completed
5    captured_band     RO     band of the last completed capture
6    capture_error     W1C    a capture failed (gap or band switch)
8    rate_error0       W1C    a band 0 sample was dropped for coming too early
9    rate_error1       W1C    a band 1 sample was dropped for coming too early
10   clipped           W1C    an output word was limited to the 16-bit range (clip flag)
==== ================= ====== ============================================================

``busy``, ``busy_op``, ``capture_valid``, ``captured_band`` and ``capture_error`` change at
the second ``clk`` edge after the sample that completes or fails a capture enters, or, for a
gap, at the 34th edge after the last sample of the stream that stopped. A rate error bit is
set at the edge at which the early sample is dropped. A clear handshaken at h takes effect
at h+1 for bit 6 and at h+2 for bits 8 and 9. An event at that edge or later sets the bit
again. Bit 10 follows its own rules (clip flag).

COMMAND operations:

======= ========= ===========================================================
code    operation refused with SLVERR when
======= ========= ===========================================================
1       capture   busy
2       update    busy, or capture_valid is 0
3       save      busy
4       restore   busy
7       abort     never
0, 5, 6 none      always (not a command)
======= ========= ===========================================================

A write to ``COEF_I`` or ``COEF_Q`` while busy is refused with SLVERR. Each refusal of a
command (codes 0, 5 and 6 included) or of a coefficient write adds 1 to ``REFUSED``. Address,
strobe and read-only errors are not counted, except on the edge at which a core reset takes
effect (where requests meet). A command with a bad ``wstrb`` is not carried out. A capture
command clears ``capture_valid`` when it is accepted.

An accepted coefficient write handshaken at h is requested from the coefficient file at
h+4, or once an AXI coefficient read taken at or before h has been served (at most h+12).
It is committed from that request edge under the commit rule of the specification
(coefficient writes), and its response is given after the commit.

Clip flag
---------

An output word clips when ``a0 + b0`` lies outside the 16-bit range in its I part, its Q
part or both, so that ``sat_16`` in the combiner changes it (specification, combiner). A
sum of exactly 32767 or −32768 does not clip. ``STATUS`` bit 10 tells whether a word has
clipped since the last clear or core reset. Edges below are ``clk`` edges, and since the
output edges are the rising edges of ``s_axi_aclk``, every AXI handshake falls on an output
edge.

- A clipping word that leaves at output edge e sets the flag at e. A read whose handshake
  falls on edge r returns the flag as it was before r, so it shows words that left at r−2
  or earlier.
- A write of 1 to bit 10 that is accepted at handshake edge h clears the flag of every word
  that left before h. Words that leave at h or later set it again. A read at edge r > h
  therefore returns 1 exactly when a word that left at an edge from h to r−2 clipped, where
  h is the last clear before r.
- The core takes the clear at h+1. To avoid losing the word that leaves at h, the clear is
  dropped when that word clips, which gives the same result.
- A write of 0 to bit 10 leaves the flag unchanged, and a refused write changes nothing.
  A clear and a write of 1 to bits 6, 8 or 9 can share one write.
- The flag is 0 from the edge at which a core reset takes effect. No word leaves at that
  edge (``out_iq`` is 0 from then on), so a sum out of range in the cycle before it sets
  nothing. A clear that the core has not taken when the reset takes effect is dropped.
- An AXI reset alone leaves the flag unchanged. A clear handshaken before the reset reaches
  the slave is carried out, as for bits 6, 8 and 9 (where requests meet).

Reset values and which reset clears what
----------------------------------------

=============== ================================= ==========================================
register        core reset (``rst_n``)            AXI reset alone (``s_axi_aresetn``)
=============== ================================= ==========================================
STATUS 0 to 6   cleared, running command stopped  unchanged, a running command goes on
STATUS 8 to 10  cleared                           unchanged
REFUSED         unchanged                         cleared
NCO_FREQ0/1     0                                 unchanged
STEP            0                                 unchanged
CAPTURE_OFFSET  0                                 unchanged
COEF            unit tap at D in both bands       unchanged
AXI channels    frozen (``s_axi_aclk`` stops)      idle, pending response dropped
=============== ================================= ==========================================

Where requests meet
-------------------

- W0 and W1 on one entry: cannot happen. W0 is used only by an update, W1 only by AXI
  coefficient writes and restores, and each of those is refused while another operation is
  busy.
- The shared read port: the correlator's read, a save and an AXI coefficient read are
  served in that order of priority. An AXI read that meets a save waits for the save to
  finish its read and then returns the current value.
- A read and a write of the same register in the same ``s_axi_aclk`` cycle: the read
  returns the value before the write. A read handshaken after a write's handshake, no later
  than the edge at which the write's response is taken, returns the old or the new value.
  A later read returns the new value.
- A command while another runs: refused (SLVERR), except abort.
- An abort while idle: accepted, does nothing.
- An abort that meets the completion or the failure of a capture either finds it ended or
  stops it, and either outcome is whole.
- Capture writes and correlator reads of the capture macros cannot meet, because a capture
  and an update never run together.
- A core reset takes effect at the third rising edge of ``clk`` after ``rst_n`` falls (the
  synchronizer's two edges, then the first edge at which the core is held in reset). The
  core leaves reset at the third ``clk`` edge after ``rst_n`` rises. The next edge is the
  first output edge and the first ``s_axi_aclk`` edge.
- A handshake on the edge at which a core reset takes effect has no effect, because the
  logic behind the port is already in reset. A write outside the map gets DECERR and is not
  counted. Every other write gets SLVERR and adds 1 to ``REFUSED``, whatever its ``wstrb``.
  A read inside the map is refused with SLVERR and is not counted. One outside the map gets
  DECERR. ``s_axi_aclk`` has no further edge until the core reset ends, and the response
  is given after it.
- A register write, ``STATUS`` clear or command whose handshake falls on an earlier edge gets
  OKAY. If the core has not taken it by the time the reset takes effect, the reset drops it,
  so nothing of it is carried out after the reset ends. A command taken just before the
  reset is stopped by it. In both cases ``STATUS`` is 0 and the settings are 0 after the
  reset.
- A coefficient write or read that the AXI domain has accepted before the core reset takes
  effect is served by the core when its reset ends, unless an AXI reset also falls inside
  the core reset, in which case it is dropped. A read then returns the reset value, and a
  write lands on the reset file.
- An AXI reset during a register write, command or ``STATUS`` clear: one whose handshake
  falls on an ``s_axi_aclk`` edge before the edge at which ``s_axi_aresetn_out`` falls is
  carried out, also when the reset drops its response. One whose handshake falls on that
  edge gets no response and is not carried out.
- An AXI reset during a coefficient write: the write is committed whole or not at all, and
  its response is dropped.
- Both resets released in the same cycle: the AXI domain still sees two ``axi_clk`` edges in
  reset after the core reset ends, and the first access after that is accepted.
- A core reset during an AXI reset: as above. An AXI reset pulse that lies inside a core
  reset is stretched until two ``axi_clk`` edges after the core reset ends.
