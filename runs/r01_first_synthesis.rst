First synthesis and the lane count
==================================

The first synthesis of the full RTL was run at the default ``LANES`` = 2 and, from the same
commit, at ``LANES`` = 1, to set the lane count as the statement of work allows (1 to 3,
chosen after trial synthesis to come nearest 50,000 placed cells).

Settings: ORFS synthesis with ``flow/synth.tcl``, LVT only, ``CORNER`` = WC, empty adder map,
``-noabc`` with the ABC area script, clock gates on groups of 8 or more flops with a common
enable, port registers never gated. Timing is OpenSTA at SS with the func SDC and ideal
clocks (``make synth-timing``).

Results
-------

============================ ============ ============
figure                       LANES = 2    LANES = 1
============================ ============ ============
cells                        77,686       62,654
flip-flops                   8,555        7,234
clock gates                  119          88
cell area (µm², with macros) 12,545       10,774
worst setup slack, clk (ps)  +151         +146
============================ ============ ============

Lines from the report at ``LANES`` = 1::

    62654 1.08E+04 cells
     7234 2.11E+03   DFFHQNx1_ASAP7_75t_L
    wns max 0.00
    tns max 0.00
    Port registers: 258, gated: 0

Diagnosis
---------

The plan's hand count was 33,000 cells, and its estimate of 50,000 placed cells assumed a
factor of 1.3 from synthesis and 10 to 15% from placement repair. The units came out larger
than their estimates:

- Each halfband chain is about 6,500 cells, against 4,500 planned, most of it in the
  registered histories and the HB2 and HB3 constant multipliers.
- The NCO and mixer are about 8,000 cells. The two 1,025-entry quarter-wave tables that the
  12-bit phase needs cost about 1,100 cells each, and the mixer needs two lookups a cycle.
- Every flip-flop has only a QN output, so about 11,500 inverters come with the 8,555 flops.

Each lane adds about 15,000 cells in synthesis (lane, history and coefficient storage, read
ports). Placement adds scan, buffering, the clock tree and hold buffers, about 15 to 20% on
this kit, so ``LANES`` = 1 gives about 72,000 to 75,000 placed cells and ``LANES`` = 2 about
90,000.

Decision
--------

``LANES`` = 1 is nearest 50,000 placed cells, so it becomes the default. The equalizer then
has 8 taps per band with the centre tap at D = 4, and an update takes 8 × 1,024 cycles plus
the pipeline. Nothing was added or removed to reach a count. ``LANES`` = 2 and 3 stay
supported and are tested by the equalizer test at each lane count.

Not checked here: timing with wires, scan and clock tree, which the placement runs give.
