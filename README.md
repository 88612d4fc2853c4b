# Libeccio-DUC

Libeccio-DUC is a dual-band digital upconverter with adaptive group-delay equalization,
built as one flat ASAP7 hard macro clocked at 1.0625 GHz. Each band's 16-bit complex
stream at 66.4 Msps is equalized by an adaptive complex FIR, interpolated by 8 through three
halfband stages, mixed to its carrier offset by its own NCO, and added to the other band
into one composite stream for the DAC at 531.25 Msps. A block LMS engine compares captured
reference samples with the observation receiver's feedback and corrects the equalizer taps.
The block has five fakeram macros, an AXI4-Lite register interface and full scan.

![patched layout, the cells of the patch ringed](runs/r15_patch.png)

Release 1.1 adds `STATUS` bit 10, `clipped`, which tells software that the combiner has
saturated the composite. It was made as a functional patch on the signed-off layout of
release 1.0.1, without a new synthesis, floorplan, placement or clock tree: 19 cells added,
none moved, the 79 nets that the patch changed or crossed routed again, and 25 neighbouring
nets moved by a second router pass for corner spacing (runs/r15_release_1_1.rst).

**Release 1.1 is not signed off.** Its run r15 built it with `make signoff` from an empty
build folder, base included, and every project part passed. The command's verdict is
`SIGNOFF OPEN libeccio_duc (not signed off): 28 passed; open: rtl`. The one open check is
`rtl`, which the command cannot judge on this design: its verdict changes between netlists
of one synthesis (signoff/pending, 'tool:'). The project's netlist simulation stands in for
it. `--release` fails, since it allows nothing
open. Release 1.0.1 (1d96831) remains the signed-off release. Figures in this README come
from r15 at 9edb679 unless a row names another run.

## Releases

| release | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 704c645 | r10, clean rebuild | `signoff`: SIGNOFF PASS; `make signoff` failed in the project's clock report (`clk` 357.7 ps at SS) | first release |
| 1.0.1 | 1d96831 | r11 (0622922, on r10's build folder); clean run in r15 | r11: `make signoff` and `--release`: SIGNOFF PASS; r15, from an empty folder: SIGNOFF PASS, 28 passed, with r11's figures, every project part passed | clock balance stage after routing; layout inputs of 0622922 |
| 1.1 (candidate) | 9edb679 | r15, from an empty folder | `make signoff`: SIGNOFF OPEN, 28 passed, open: rtl ('tool:'), every project part passed; `--release`: SIGNOFF FAIL, 29 passed, failed: rtl (no open item is allowed there) | clip flag (r13 RTL), patched into 1.0.1's layout with a second router pass |

Release 1.0 is superseded by 1.0.1. The project's own clean run of 1d96831 is the base build
of r15: `make base` checked it out into an empty build folder and its `make signoff` gave
`SIGNOFF PASS libeccio_duc: 28 passed` in 84 minutes, with setup +12.844 ps, hold
+6.131 ps, 341,023 µm of wire, 70,497 placed cells and 49.563 mW, the figures of r11. An
earlier clean clone of 1d96831, tried as a new user would, gave the same (r12 record).

## Targets and results

Figures come from r15, the run of the release 1.1 candidate from an empty build folder
(runs/r15_release_1_1.rst), judged by `signoff` with `--record` into runs/signoff.csv, on
the layout of release 1.0.1 with the patch. The RTL is 1e1d696. `LANES` = 1. The design is flat, so the timing that
`signoff` reports is the flat timing of the whole block.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 °C, OCV 5%, extracted | 941.176 ps | setup +13.1 ps at SS, +261.2 ps at TT, +322.6 ps at FF, both modes | signoff, r15 |
| hold | 0 ps, 8 ps uncertainty | +18.0 ps at SS, +12.7 ps at TT, +6.4 ps at FF, both modes | signoff, r15 |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | pass; 120 port buffers | signoff electrical, r15 |
| cells | about 50,000 placed (`LANES` 1 to 3) | 70,516 after routing, taps, fill and macros aside (62,624 synthesised from 1e1d696) | signoff size, r15 |
| utilization at start | 50% | 49.3% at the floorplan | r10 floorplan |
| outline | 1.6:1 east-west, at most 25,275 µm² | 200.88 × 125.82 µm (1.60:1), 25,275 µm² | signoff goals, r15 |
| update of all taps | 16,500 cycles | 8,226 (8 taps) | bench workload |
| composite interval | 2 cycles | 2 | bench workload |
| equalizer latency | 28 cycles | 21 (RTL assertion) | bench, all runs |
| coverage, lines / branches | 90% | 99.7% / 99.5% | signoff coverage, r15 |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | signoff mutants, r15 |
| SLVT share | at most 28% of cells | 7 of 70,516 cells, all clock cells; one RVT clock gate | `check_vt_share.py`, r15 |
| pins by edge, macro orientation, fence, routing layers, chains | the plan's floorplan | 116 of 116 items pass on the final database | floorplan check, r15 |
| register file | area, slack per read port, overflow over its region | R0 to R3 +417.8, +101.0, +246.8, +230.8 ps at SS; 0 overflow over the fence | `make rf-final`, r15 |
| insertion delay, SS, extracted | 350 ps (`clk`), 420 ps (`axi_clk`) | 344.2 ps and 332.0 ps | clock report, r15 |
| skew, SS and FF, extracted | 80 ps per domain | `clk` 73.7 ps at SS, 58.2 ps at FF; `axi_clk` 13.6 ps at SS, 8.2 ps at FF | clock report, r15 |
| scan shift, eight chains | every chain shifts | 8 of 8 pass on the final netlist, and the four broken netlists fail | `make scan-sim`, r15 |
| routing, DRC, LVS | clean | pass, after the second router pass over the patch (r14 had 28 routing and 14 DRC corner-spacing markers there) | signoff, r15 |
| IR drop, power | 3% per rail | 1.36% (9.5 mV) at 49.6 mW on the workload, 24.1 mW of it the fakerams' stated power, so an estimate | signoff, r15 |
| equivalence, gate-level simulation | final netlist equals RTL | equiv, structure, crossings and gatesim pass; rtl **open** on 66 halfband registers ('tool:', pending); the clip and workload runs pass on the final netlist under Icarus | signoff and `make netlist-sim`, r15 |
| functional patch | no cell moved, only changed nets rerouted | 19 cells added, 0 moved or removed, 102 nets rerouted (77 of the patch's 79 and 25 neighbours, within an allowance of 40) | signoff frozen, r15 |

Figures that involve a fakeram pin rest on its typical-only timing view with a 10% derate,
and are estimates.

## Status

Closed:

- Specification, interface, unit notes, integration notes and the review table in `doc/`,
  with the clip flag (interface, clip flag) and the release 1.1 review findings.
- Bit-exact Python model with self-tests, the clip flag included, and the two-sided echo
  demonstration.
- Full RTL at every `LANES` value, with `LANES` = 1 chosen after the first synthesis
  (runs/r01_first_synthesis.rst), and the two RTL changes after freeze with their bench
  runs (r09, r13).
- Self-checking testbench (twelve runs, the most that `signoff` takes), mutants and coverage
  under `signoff`, the equalizer test at `LANES` = 1, 2 and 3, the top-level bench at
  `LANES` = 2 and 3 (`make lanes`; CI runs `LANES` = 2), the four-state reset run and the
  `REFUSED` saturation test. The run `clip` checks sums that just fit, the words that leave
  two edges before, at and two edges after a clear's handshake edge, writes of 0, a refused
  write, both resets and both bands near full scale (r13).
- Release 1.1 as a patch on release 1.0.1's layout (`make base patch`, r14, r15): the base
  is built and signed off in its own checkout of 1d96831 inside the build folder, and its
  figures equal r11's (r15, from an empty folder). The patch script finds its objects by
  query, adds 19 cells on fill sites, puts the two new registers on chains and clock leaves
  of their own domains, and routes only the 79 nets it changed or laid a cell under, with a
  check that fails when any other net changes (seen to fail with one patch net left off its
  list, r14). A second router pass (`patch_fix.tcl`) over a window around the patch, with
  every net regular, repairs the corner spacing that the first pass leaves against its held
  neighbours, changing 25 other nets within an allowance of 40 (seen to fail at 0, `make
  patch-fix-test`). Both passes take 12 minutes at 8 threads (r15). Sign-off's frozen check
  against the base: 19 cells added, 0 removed, resized or moved, 102 nets rerouted.
- The fresh-session router markers (789 on r11) are traced to the checker's tile margins
  (r14), and `make patch-drc` finds 0 on the base in the patch session (r15, 14 minutes).
- Clock targets after routing: the clock balance stage of release 1.0.1 (r11), and the
  patched layout's clock report at SS and FF with the new sinks (r15).
- Constraints for the `func` and `shift` modes, and the project's own stages from synthesis
  to GDS and hand-off views (below).
- Timing, electrical, routing, DRC, LVS, power grid, IR drop, equivalence with the
  resynthesised RTL, gate-level simulation, scan shift with its negative cases, hand-off
  views with the Liberty arc check, and the register file report: see the targets above and
  the sign-off of r15.
- CI: `.ci/run` runs `make ci`. A clean clone of ec4c189 with an empty HOME passed in 696 s
  (12 minutes) on this machine; the commits after it change only a run record and the
  README.

Open:

- `rtl` stands open with a 'tool:' reason. In r15 it reports 66 registers of `u_hb0.u_hb3`
  whose next state differs from the RTL, and two registers of the RTL's `u_hb2` without a
  partner, as in r14, although the patch does not touch the halfbands and `equiv` of the
  same layout against the resynthesised RTL passes. On release 1.0.1 the check passed the
  final database (r11, r15's base) but failed the placed database of the same synthesis with
  143 registers, and a fresh synthesis of the release 1.1 RTL fails it with 112 (r15). The
  cause inside the check was not found. `make netlist-sim` stands in: the testbench's clip
  and workload runs pass on the final netlist under Icarus, and the clip run fails on the
  base's netlist, which lacks the flag.
- `make signoff` of r15 ran in one build folder whose checkout moved from 641a1d1 (base) to
  the release commit while it ran, and its signoff-run part was repeated after the fix that
  builds files.synth (runs/r15_release_1_1.rst). It was not repeated as one command at one
  commit from an empty folder.
- The tree stage of the base misses the insertion target on its own estimate (366.4 ps for
  `clk` at SS in r10), and the routed clock depends on the balance stage.
- `make patch-drc` takes 14 minutes and 12.4 GB, so it is not part of `make signoff`.

## Sign-off of release 1.1 (r15)

r15 started from an empty build folder on this machine. `make base` ran at 641a1d1, and
`make patch final gds` and `make signoff` at the commits after it, which change no input of
a layout stage (runs/r15_release_1_1.rst):

    make base (1d96831 in build/base/src): SIGNOFF PASS libeccio_duc: 28 passed;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults (5,018 s)
    make patch: Route: 79 patch nets routed, 0 left unrouted, 0 other nets changed
        (allowed 0), 0 markers, 292 s; Fix: 3 patch nets and 25 other nets changed
        (allowed 40), 0 patch nets unrouted, 0 markers, 386 s
    make signoff (9edb679, SIGNOFF_ARGS="-j 8 --record"): SIGNOFF OPEN libeccio_duc (not
        signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels,
        faults, record; every other part passed; make signoff exited 0 (2,390 s)
    signoff run --release (9edb679): SIGNOFF FAIL libeccio_duc (not signed off): 29 passed;
        failed: rtl; not applicable: antenna, rebuilt, levels, faults

The first `make signoff` failed in its signoff-run part (gatesim, size and equiv), because
files.synth, the synthesis of the release RTL, had not been built in an empty folder.
signoff-run now builds it first. r14 (a72da5b) had run on a copy of r11's build folder and
failed rtl, routing and drc (runs/r14_clip_patch.rst).

## Sign-off of release 1.0.1 (r11)

`make signoff` ran at 0622922 on the r10 build folder, where every stage up to the ECO has
the same inputs, so the clock balance and every stage after it were rebuilt:

    make signoff (0622922, SIGNOFF_ARGS="-j 8 --record"): SIGNOFF PASS libeccio_duc:
        28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
        every other part passed; make signoff exited 0 (48 minutes)
    signoff run --release (0622922): SIGNOFF PASS libeccio_duc: 29 passed; not applicable:
        frozen, antenna, rebuilt, levels, faults

`make views` builds the hand-off views from the final database into `build/flow/views/`:
GDS, LEF, netlist, Liberty at SS and FF, SPEF at SS and FF and the SDC of the `func` and
`shift` modes. doc/integration.rst gives what the SoC needs to use them.

## RTL freeze

The RTL was frozen at bc36e16 and moved to 21aa47c (r09: a command accepted in the cycle a
core reset started was carried out after it) and to 1e1d696 for release 1.1 (r13: the clip
flag, on a change request). Each change has its reason and its bench run in runs/: the run
`core_reset_edge` fails on bc36e16, and the run `clip` fails on 1d96831 and on an RTL that
loses the word at the clear's handshake edge. Every later RTL change needs such a record.

## Known weaknesses

These were found by tests, by unit benches or by reasoning, and are not fixed:

- W1 waits one cycle longer than needed after a W0 commit. The two never meet in this
  design, because AXI writes and restores are refused during an update, so only the unit
  test sees it.
- Three mutants cannot be seen at the ports: the reset value of the lane pipeline's
  `op_last`, `acc_last` stuck at 1, and an extra read enable on the capture macros. Each
  was worked through and the port traces compared; they are listed, not hidden.
- The equalizer's release stage and lane-sum register have no cycle to spare when a sample
  waits the full 8 cycles for its window.
- At `LANES` = 3 an update can take 24,622 cycles, over the 16,500 of the statement of work.
- The interface does not state the data of a register read handshaken before the edge at
  which a core reset takes effect and answered after it, so the bench run `core_reset_read`
  takes the old or the reset value there. In the RTL every such register read is answered
  before the reset. A read inside the map handshaken on that edge is refused with SLVERR,
  which the run checks, and one outside the map gets DECERR.
- Hold at FF has 6.1 ps to spare (r11), on a scan path from the NCO accumulator to
  `freq1[4]_reg`. A block-level hold margin for flat timing at the SoC is not left.
- The clock balance stage chooses its swaps at SS alone, on the ECO stage's extraction. FF
  is judged afterwards by the clock report and sign-off, not by the stage.
- The SS and FF SPEF views carry the same parasitics, because the kit's extraction rules
  have one corner. Sign-off also serves both corners with one set of rules.
- The ECO stage of the base flow (`make eco`) still routes with the router's first passes
  over the whole die; release 1.1's patch route replaced it for functional patches.
- The command's default mutant draw holds no mutant in the clip flag's lines. With
  `--seed 3` it drew one (a sum bit stuck at 1 in `word_clips`), which `clip` caught, and
  ten of eleven hand-made mutants of the new logic fail the bench. The eleventh, the core
  taking the clear without its sampling edge, passes every run and is held equivalent by
  reasoning, not by proof (r13).
- Three rules of the clip flag are not driven by the bench: a clear handshaken at the last
  `s_axi_aclk` edge before an AXI reset reaches the slave, a clear still pending when a core
  reset takes effect, and a `STATUS` write with address and data on different edges.
- The second router pass of the patch counts two clock nets among the 25 other nets it
  changed, although every clock wire whose shapes it left alone is put back (r15). Why
  their wire records still differ was not traced.
- `make netlist-sim`, which stands in for the rtl check, runs two of the bench's twelve
  runs on the final netlist, because the workload alone takes 10 to 13 minutes under
  Icarus.
- The clip flag's clear register sits about 180 µm from the combiner, so `clip_n` crosses
  the block through one repeater on its way there (r14).
- The halfband generator reproduces the specification's integers with reweighting settings
  chosen to match them, so it shows that the table is a near-equiripple design, not how it
  was first made.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, `signoff run signoff/libeccio_duc.toml --only
lock,design,bench,coverage,mutants`, the equalizer test at each lane count, the top-level
bench at `LANES` = 2, the four-state reset run, the `REFUSED` saturation test and its
negative case, the floorplan checker's own negative case, synthesis through global placement
with the flow's checks, the SLVT share check and its negative case, and `signoff run --early`
on the placed database. The tests run beside placement (`make -j 4` inside the target).
Stages are rebuilt when the content of their inputs changes. Results go to `build/`, which
should be a link to a cache folder outside the checkout.

The layout flow, outside CI, runs in stages:

| target | stage | time |
|---|---|---|
| `make repair` | synthesis, floorplan, macros, pins, fence, power grid, scan, placement, setup repair | 20 min |
| `make tree cts hold` | clock tree, its hookup and repair, port buffers, hold at FF then SS alone, clock report | 14 min |
| `make grt` | global route with slew, setup and hold repair | 14 min |
| `make route` | detailed route to the end, antennas, extraction | see runs/runs.rst (14 threads) |
| `make eco` | hold repair on the routed database, one corner a session (with `ECO_REPAIR=1` also slew and output buffers), routing only the changed nets | minutes |
| `make balance` | clock cells moved between LVT, SLVT and RVT on the routed database at SS (no wire moves); routed clock report | 6 min |
| `make base` | release 1.0.1 checked out into `build/base/src`, built and signed off there with its own `make signoff` | 84 min (r15) |
| `make patch` | the clip flag patched into the base's final database, its 79 nets routed (clip_patch.tcl, patch_route.tcl), then a second router pass over the patch's window (patch_fix.tcl) | 12 min at 8 threads (r15) |
| `make patch-drc` | the router's check in the patch session on the base, with tiles at two offsets | 14 min at 4 threads, 12 GB (r15) |
| `make patch-fix-test` | the second router pass with no allowance for other nets, which must fail | 6 min at 8 threads, 15 GB (r15) |
| `make final gds views` | final database of the patched layout, GDS and hand-off views | 10 min |
| `make signoff` | the base and the patch, then the project's own checks and `signoff run` | 2 h 20 min from an empty folder (r15, in parts) |

At release 1.1 the final stage reads the patch (`FINAL_INPUT`). The stages from
floorplan to balance build a layout of the new RTL, which is not the release; CI runs them
up to placement.

`make signoff` runs the GDS and views, the Liberty arc check (`make views-check`), the
targets that the command does not measure (outline, pin sides, macros, utilization and taps
on the final database, insertion delay and skew per domain after routing, the SLVT share),
the scan shift simulation and its negative cases, the four-state run, the testbench's clip
and workload runs on the final netlist under Icarus and its negative case on the base's
netlist (`make netlist-sim netlist-sim-test`), every check of the command in both modes, and the register file report on the final database with sign-off's
SS parasitics (`make rf-final`) and its negative case. It fails if any of them fails or
cannot run.

Other targets: `make lint`, `make bench`, `make lanes` (top-level bench at `LANES` = 2 and
3), `make refused`, `make synth`, `make synth-timing`, `make floorplan-check`,
`make clock-report`, `make slew-compare` (global-route slew against extraction), `make
spef-compare` (the flow's extraction against sign-off's), `make final-check-test`,
`make gds-check-test`, `make views-check-test`, `make worst-paths`, `make flavor-picture`
(the final layout with the cells that are not LVT ringed), `make patch-picture` (the
patched layout with the patch's cells ringed), `make route-drc` (the router's check in a
fresh session on the routed database).

## Tools

The project needs the machine's installed tools and nothing from outside the repository:

- `signoff`, the project's sign-off command (only SIGNOFF PASS is signed off);
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and OpenSTA;
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13;
- Python 3 with NumPy, and GNU make.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `libeccio_duc` |
| `tb/` | top-level testbench and the fakeram models |
| `model/` | bit-exact reference model, halfband and NCO table generators |
| `tests/` | generated cases, equalizer test at each lane count, four-state run, scan shift test |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, units, review table, integration notes |
| `runs/` | run table and run records |
