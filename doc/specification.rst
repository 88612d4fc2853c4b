Libeccio-DUC specification
==========================

Libeccio-DUC takes two 16-bit complex baseband streams at 66.40625 Msps, equalizes the
group delay of each band with an adaptive complex FIR, interpolates each band by 8 to
531.25 Msps, mixes each band to its carrier offset and adds the two into one composite
stream for the DAC. An observation receiver returns the transmitted signal, and a block
LMS engine uses it to correct the equalizer taps. The block is one flat ASAP7 hard macro
clocked at 1062.5 MHz, with five fakeram macros. The SoC carries eight copies, one per
transmit antenna.

The ports and registers, with everything that can be seen at them, are in the interface
specification (``interface.rst``). This document gives the function, the arithmetic, the
timing at the ports, the clocking, the floorplan and the budgets behind them. The Python
model in ``model/`` follows this document bit for bit.

Conventions
-----------

- Every I/Q bus carries I in bits 31:16 and Q in bits 15:0, each a 16-bit two's complement
  number.
- ``sat_n(v)`` limits an integer to the range of an n-bit two's complement number.
- ``rnd_k(v)`` is rounding half-up by k bits: ``(v + 2^(k-1)) >> k`` with an arithmetic
  shift. Every stage that drops bits rounds once this way and then saturates.
- Clock edges are rising edges of ``clk``, numbered in cycles. A sample "enters at edge t"
  when its valid is high at the port and the input register loads it at edge t.
- ``LANES`` is the top-level parameter (default 1, range 1 to 3). The default was set by the
  first synthesis (run record r01). ``T = 8·LANES`` is the
  number of taps per band and ``D = 4·LANES`` is the centre tap.

Normal operation
----------------

Band inputs
~~~~~~~~~~~

Each band delivers at most one sample every 16 cycles. A band sample is accepted when at
least 16 edges have passed since the previous accepted sample of that band, or when it is
the first since the core reset. A sample that comes earlier is dropped and sets the band's
sticky rate error in ``STATUS``. Dropped samples are invisible to every later stage,
including capture. Feedback samples are not rate-checked.

Equalizer
~~~~~~~~~

For each accepted sample ``x[n]`` of band b the equalizer computes

.. code-block:: text

   acc  = sum over k = 0 .. T-1 of  c_b[k] · x[n-k]        (complex)
   y[n] = sat_16(rnd_10(acc))                                (I and Q separately)

where ``c_b[k]`` is the upper 12 bits (bits 19:8) of the 20-bit I and Q coefficient of tap
k, a signed number, and the complex product is ``(xi·ci − xq·cq, xi·cq + xq·ci)``.
``x[n-k]`` is 0 for samples before the first since the core reset.

The 20-bit coefficient has 18 fraction bits, so 0x40000 is 1.0. The core reset sets
``c_b[D]`` to 0x40000 + j0 and every other tap to 0 in both bands, which makes the
equalizer a pure delay of D samples.

The equalized sample of an input that enters at edge t leaves the equalizer at edge t+21,
whatever the other band does. An RTL assertion holds this latency at no more than 28
cycles.

The taps are computed by ``LANES`` multiply-accumulate lanes, lane l taking taps 8l to
8l+7. A band sample starts a computation window of 8 cycles in the first cycle after it
enters in which no window is running. When both bands wait, the older sample goes first,
and band 0 goes first on a tie. A window that starts at edge s reads the coefficient file
at edges s to s+8. Because each band uses 8 of every 16 cycles, a sample waits at most 8
cycles, and its last product is accumulated by edge t+19.

Coefficient writes and when they take effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to a band-b entry, from the correlator (port W0), from AXI or from a restore (port
W1), is requested at some edge r and committed at the first edge c ≥ r that lies outside
every band-b window ``[s, s+8]``. Two windows of a band can touch, as ``[s, s+8]`` and
``[s+8, s+16]``, when the other band has delayed the first, so a write requested at s
commits at s+17 (for example, both bands enter at s−9, band 1 again at s+7 and band 0 at
s+8, and a band-1 write is requested at s). When the first window is delayed by one edge
less, the windows ``[s, s+8]`` and ``[s+9, s+17]`` leave no edge between them, and a write
requested at s commits at s+18. No write waits longer than 18 edges. A
computation of band b uses the new value exactly when its window starts after c. Entries
change one at a time, so a sample computed during an update or a restore can use new
values for some taps and old values for the others, but every tap of one computation comes
from one consistent state of the file. W0 and W1 never write in the same cycle, because
AXI coefficient writes and set operations are refused while an update runs.

Halfband interpolators
~~~~~~~~~~~~~~~~~~~~~~

Each band has three halfband stages in series, HB1, HB2 and HB3, each interpolating by 2.
A stage with ``M`` coefficients ``q_0 .. q_{M-1}`` (``q_0`` nearest the centre) turns each
input ``x[m]`` into two outputs, first ``y[2m]`` and then ``y[2m+1]``:

.. code-block:: text

   y[2m]   = sat_16(rnd_17( sum over i = 0 .. M-1 of q_i · (x[m-M+1+i] + x[m-M-i]) ))
   y[2m+1] = x[m-M+1]

for I and Q separately, with ``x`` = 0 before the first input since the core reset. The
centre tap is 1.0 (2^17), so the centre phase passes the delayed input unchanged. The
coefficients have 17 fraction bits and sum to exactly 2^16, so the DC gain is exactly 1:

===== ===== ========================================= ============= ========
stage taps  q_0 .. q_{M-1}                            passband edge stopband
===== ===== ========================================= ============= ========
HB1   23    82128, −23839, 10759, −4864, 1907, −555   0.175·fs_out  57.7 dB
HB2   11    78223, −15230, 2543                       0.100·fs_out  62.9 dB
HB3   7     74358, −8822                              0.050·fs_out  66.7 dB
===== ===== ========================================= ============= ========

fs_out is the stage's output rate. The passband ripple is at most 0.015 dB in every stage.
The usable band is therefore ±23.2 MHz around each band's carrier. The generator of these
numbers is ``model/halfband_design.py``.

Timing: the 8 HB3 outputs of a band sample that entered at edge t leave HB3 at edges
t + 37 + 2j, j = 0 .. 7, in the order of their indices.

NCO and mixer
~~~~~~~~~~~~~

Each band has a 32-bit phase accumulator. It starts at 0 at the core reset and advances by
the band's frequency word (``NCO_FREQ0`` or ``NCO_FREQ1``) after each mixed sample of that
band, so mixed sample i of the band uses phase ``φ_i = i·W`` (mod 2^32) when W is constant.
A word whose AXI write handshake falls on edge h is used by the advance after each mixed
sample that leaves HB3 at edge h+1 or later.

The mixer uses the upper 12 bits ``p = φ[31:20]`` and a quarter-wave table

.. code-block:: text

   Q[k] = floor(32767 · sin(π·k/2048) + 0.5),   k = 0 .. 1024

with ``r = p[9:0]``: sin is Q[r], Q[1024−r], −Q[r], −Q[1024−r] for quadrants ``p[11:10]``
of 0, 1, 2 and 3, and cos(p) = sin(p + 1024 mod 4096). The mixed sample is

.. code-block:: text

   I' = sat_16(rnd_15(xi·cos − xq·sin))
   Q' = sat_16(rnd_15(xi·sin + xq·cos))

Phase truncation to 12 bits puts the largest spur at about −72 dBc, below the 16-bit
quantization floor of the band's error vector. The table is generated by
``model/nco_table.py`` into ``rtl/duc_nco_table.sv``. One mixer serves both bands on
alternate cycles.

Combiner and composite pairing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``out_valid`` is high on every second cycle from the core reset, whether or not a band is
running. The edges after which ``out_valid`` is high are the output edges. Each output
word is

.. code-block:: text

   out_iq = sat_16(a0 + b0)  for I and Q separately

where ``a0`` and ``b0`` are the band 0 and band 1 mixed samples assigned to that word, or 0
for a band with none. Mixed sample j of a band sample that entered at edge t is assigned to
the first output edge at or after ``t + L_b + 2j``, with ``L_0 = 44`` and ``L_1 = 45``. Each
mixed sample is used in exactly one output word, so a stopped band contributes 0, and the
pairing of the two bands depends only on their own entry edges. Nothing is rounded in the
combiner because it drops no bits.

A word clips when ``a0 + b0`` lies outside the 16-bit range in I or Q, that is when
``sat_16`` changes it. Each clipping word sets the sticky clip flag, ``STATUS`` bit 10. The
flag's clear and reset rules, given against the AXI handshake edge, are in the interface
specification (clip flag).

Adaptation
----------

Capture
~~~~~~~

A capture command for band b with offset o is accepted at the AXI write handshake edge h.
Reference sample 0 is the first accepted band-b sample that enters at edge h+6 or later,
and reference sample n is the n-th after it. Reference samples 0 to 511 go to ``u_ref0``
and 512 to 1023 to ``u_ref1``. Word w of a macro holds samples 2w (bits 31:0) and 2w+1
(bits 63:32) of its half.

Feedback counting starts at the edge at which reference sample 0 entered. Feedback
samples with ``fb_band`` = b that enter at that edge or later are counted, and feedback
that enters before it is ignored, whatever its band. The first o are skipped and the next
1024 are stored as ``f[0] .. f[1023]`` in ``u_fb0`` and ``u_fb1`` in the same layout.
Reference and feedback collection then run on until both are complete.

While either is incomplete, the capture fails and ends at once when

- a feedback sample with ``fb_band`` ≠ b enters,
- more than 32 edges pass between reference sample 0 and the first counted feedback
  sample, or between two counted feedback samples, while feedback is incomplete, or
- more than 32 edges pass between two reference samples while reference is incomplete.

A gap of 32 edges passes, and a gap of 33 fails.

A failed capture sets ``capture_error``, clears ``capture_valid`` and refuses any update
until a capture succeeds. A capture that completes sets ``capture_valid`` and records b as
the captured band.

Update
~~~~~~

An update runs on the captured band b with the band's step field s (``STEP``, read at the
command), so the step is 2^−(8+s). For each tap k = 0 .. T−1 in order it computes

.. code-block:: text

   e[n]  = x[n-D] − f[n]                       (17-bit components)
   g_k   = sum over n = 0 .. 1023 of e[n] · conj(x[n-k])
   c[k]  = sat_20(c[k] + rnd_(20+s)(g_k))       (I and Q separately)

with ``x[i]`` = 0 for i < 0 and ``conj(x)`` = ``(xi, −xq)``, so the real part of the
product is ``er·xr + ei·xi`` and the imaginary part ``ei·xr − er·xi``. The sum needs 44
bits. Tap k's new value is requested at edge ``h + 24 + 1024·(k+1)`` and committed under
the rule above. The update ends, and ``busy`` falls, within 4 cycles of the last commit,
so an update takes at most 1,024·T + 24 + 18 + 4 = 1,024·T + 46 cycles from its command:
8,238 at ``LANES`` = 1 and 16,430 at ``LANES`` = 2, within the 16,500 of the statement of
work. At ``LANES`` = 3 it can take 24,622 cycles, which exceeds that figure.

An update leaves the captured data in place, so a second update on the same capture is
allowed.

Set store
~~~~~~~~~

``u_sets`` holds four sets. A set is every coefficient of both bands. Entry e = b·T + k
holds tap k of band b as the 40-bit word ``{I[19:0], Q[19:0]}``. Entries 8g to 8g+7 form
group g, and the 320-bit concatenation ``{e_{8g+7}, ..., e_{8g}}`` (e_{8g} in the low bits)
is stored as words 5g to 5g+4 (low bits first) at address ``32·set + 5g + w``. Four sets
fit at every ``LANES``.

A save reads the coefficient file through its shared read port and writes the set. A
restore reads the set and writes the entries in entry order through W1, each under the
commit rule. Each ends within 400 cycles. A set that was never saved since power-up holds
unknown values.

Abort
~~~~~

An abort command is never refused. It returns the capture, the correlator and the set store
to idle and writes no coefficient itself, but a write that an engine has already requested
from the coefficient file commits to its own entry with its own value. ``busy`` falls 8
cycles after the abort's handshake, or 2 cycles after the commit of such a write, whichever
is later. The latest such write is requested 2 edges after the handshake and can wait 18
edges for its commit, so ``busy`` falls at most 22 cycles after the handshake. Until then an
update, a restore and an AXI coefficient write are refused, so the next operation never
meets the aborted one at the file. A second abort does not extend the wait, and an engine
that finishes during it ends ``busy`` as it would without the abort. An update finishes
during the wait only when its last tap commits by edge h+1, h being the abort's handshake
edge. A last tap that commits later is a write already requested. An aborted capture
clears ``capture_valid``. Taps that an aborted update had already committed keep their new
values.

Clocks and resets
-----------------

============== ======================== ==============================================
clock          frequency                source
============== ======================== ==============================================
``clk``        1062.5 MHz (941.176 ps)  port ``clk``, from the clock generator
``axi_clk``    531.25 MHz               clock gate on ``clk``, enabled on alternate cycles
``s_axi_aclk`` 531.25 MHz               ``axi_clk`` forwarded to the output port
============== ======================== ==============================================

``axi_clk`` rises on every second rising edge of ``clk`` and is high for half a ``clk``
period (SDC ``-edges {1 2 5}``). The enable comes from a divider register in the ``clk``
domain. The two domains are synchronous and every path between them has one ``clk``
period. Signals from the AXI domain are sampled by the core only in the cycle right after
an ``axi_clk`` edge, so each AXI-domain pulse is seen once.

Both reset pins are asynchronous at the pins and are synchronized by two flip-flops on
``clk``, which always runs. The synchronized resets act synchronously, because no ASAP7
scan flip-flop has an asynchronous reset.

- ``rst_n`` low for at least 4 ``clk`` cycles resets the core domain: the datapath, the
  coefficient file, the settings (``NCO_FREQ0/1``, ``STEP``, ``CAPTURE_OFFSET``), the
  command state and ``busy``. While it is low the divider is held, so ``axi_clk`` and
  ``s_axi_aclk`` stop and the AXI domain keeps its state.
- A core reset takes effect at the third ``clk`` edge after ``rst_n`` falls. No transfer
  is carried out after it: a read or write handshaken on that edge is refused (SLVERR, or
  DECERR outside the map), and a write, clear or command taken earlier but not yet acted on
  by the core is dropped.
  The Libeccio-DUC interface gives each case under "Where requests meet".
- ``s_axi_aresetn`` low for at least 4 ``clk`` cycles resets the AXI domain: the slave's
  channels, its pending response and the ``REFUSED`` counter. The reset is stretched in the
  ``clk`` domain until two ``axi_clk`` edges have passed with it asserted, so it is seen
  even when it ends together with a core reset or lies inside one.
  ``s_axi_aresetn_out`` carries the stretched reset, registered on ``axi_clk``, for the
  SoC's AXI bridge, which must use it as its own reset.
- An AXI reset alone leaves the datapath running with its settings and coefficients. A
  command that is running goes on, and ``busy`` stays with it, so commands stay refused
  until it ends.
- In scan shift (``test_mode`` = 1) both resets are held inactive and the clock gate passes
  every ``clk`` pulse to the AXI domain.

Test
----

Every flip-flop is a scan flip-flop (``SDFH``, whose only output is QN, so chains invert).
There are eight chains, ``scan_in[i]`` to ``scan_out[i]``, each on one clock domain,
balanced and stitched in placement order. No chain ends on a synchronizer's first stage.
``scan_en`` = 1 selects shift. Clock gates are inserted at synthesis on register groups
with a common enable, and their test enable is ``scan_en``. Registers on port paths are
never gated. Scan shift runs at 100 MHz.

Budgets
-------

A register-to-register stage has 941 ps. Setup uncertainty (28 ps), the 5% derate on the
data path and on the clock paths below their common point, up to 80 ps of skew, and a
clock-to-output and setup of about 133 ps leave three budgets of slow-corner logic and
wire:

================================= ==========
path                              budget
================================= ==========
within one region                 740 ps
between regions                   640 ps
AXI domain to core, and back      575 ps
================================= ==========

Every crossing between regions gets a register stage that carries wire only: input to
history, lane sum to HB1, HB3 to the mixer and AXI settings to their core-side copies.

- Band inputs leave about 430 ps after the pin and feedback about 380 ps (375 and 425 ps
  are used outside), once the port-register window and derates are counted. The input
  registers sit within 20 µm of the west pins.
- The composite leaves about 360 ps for clock-to-output, buffer and wire (470 ps outside),
  so the output registers sit within 20 µm of the east pins.
- AXI has 940 ps outside each way of 1882 ps, about 880 ps inside. AXI inputs and outputs
  are registered near the north pins.
- Registers on port paths load through a hold multiplexer and are never clock-gated,
  because a gate adds 45 to 80 ps of latency and port registers must stay within 47 ps of
  their domain's mean clock arrival.
- Hold is met at the fast corner with 8 ps of uncertainty. The fakeram pins need about
  50 ps of hold, about five buffers per input.
- Clock targets: insertion delay at most 350 ps for ``clk`` and 420 ps for ``axi_clk``,
  skew at most 80 ps in each domain.

Floorplan
---------

The die is a rectangle of 1.6:1, east-west, sized at RTL freeze so that cells and macros
fill 50% of the core after synthesis. The outline stays fixed for later RTL changes, so a
later synthesis may fill less of it but never more (48.8% in release 1.2). Data flows west
to east.

.. code-block:: text

                    north: AXI pins, s_axi_aclk
      +------------------------------------------------------------------+
      | AXI slave | u_sets |                                             |
    W | inputs    | history + coefficient file + lanes | HB1 HB2 HB3 | mixer | out | E
      |           | correlator                         |             |       | regs|
      | u_ref0 u_ref1 | u_fb0 u_fb1                    |                          |
      +------------------------------------------------------------------+
     clk at the southwest corner; rst_n and scan pins on the south edge

- The four capture macros stand in a row along the south edge, west half, as two pairs
  whose pins face each other across a channel. They are mirrored so that ``rd_out`` is at
  the north end, next to the correlator. The channels stay open for the read registers and
  the hold buffers, and only their mouths carry soft blockages.
- The history, the coefficient file and the lanes form one fenced region mid-die, west of
  centre, with the lanes on either side of the file. Each lane's read port is built in two
  levels, 8:1 beside the storage and the final select beside the lane. Lane l only reads
  taps 8l to 8l+7 of the two bands, so the final select is 2:1 and about 112 nets per lane
  cross the region instead of 1,792.
- ``u_sets`` stands on the flank of the coefficient file, at its height, with its pins
  toward the file. The AXI slave sits under the north pins.
- Pins: band and feedback inputs on the west edge, the composite on the east edge, AXI on
  the north edge, ``clk`` on the west edge within 5 µm of the southwest corner, ``rst_n``
  and the scan pins on the south edge. West and east pins use M4 and M6, north and south
  pins M5 and M7.
- Signals use M1 to M7. M8 and M9 carry power only, and the block's supply pins are the M9
  straps.
- Clock: the root is a BUFx16f at the ``clk`` pin in the southwest corner, whose trunk runs
  to the tree's root buffer at the centre of the core registers. Below it the tree builder
  builds every net, gated ones included. The AXI clock gate sits at the centre of the AXI
  registers. The gate, the five fakerams and the ``s_axi_aclk`` port are kept off the tree
  while it is built, and each is then driven by a buffer of its own from the ``clk`` net
  whose arrival matches the registers' mean (for ``s_axi_aclk``, the AXI leaf nearest the
  pin). Clock nets are routed on M4 to M7. The trunk is not held to M6 and M7.
- Power: M1 and M2 follow-pins, M5 and M6 straps (M5 crossing the macros to reach their M4
  pins), and M8 and M9 straps. M6 and M8 run the same way and never cross, so short M7
  straps under the M9 straps join them. Static drop stays within 3% per
  rail at the workload's power, counting 2.0 mW per ``fakeram_256x64`` and 1.2 mW for
  ``fakeram7_128x64``.
