# Libeccio-DUC

Libeccio-DUC is a dual-band digital upconverter with adaptive group-delay equalization,
built as one flat ASAP7 hard macro clocked at 1.0625 GHz. Each band's 16-bit complex
stream at 66.4 Msps is equalized by an adaptive complex FIR, interpolated by 8 through three
halfband stages, mixed to its carrier offset by its own NCO, and added to the other band
into one composite stream for the DAC at 531.25 Msps. A block LMS engine compares captured
reference samples with the observation receiver's feedback and corrects the equalizer taps.
The block has five fakeram macros, an AXI4-Lite register interface and full scan.

![final layout of release 1.2 (r19; the picture of r18, whose final database r19 equals byte for byte), the cells that are not LVT ringed (red: SLVT)](runs/r18_final.png)

Release 1.2 is the block laid out again from synthesis with three RTL mends: an update or
restore started just after an abort no longer takes over the aborted engine's held
coefficient write, a second abort or an abort at an update's last commit no longer holds
`busy` past its bound, and a register write, command or clear answered OKAY just before an
AXI reset reaches the slave is carried out. The AXI port budgets now count from
`s_axi_aclk` at its port (runs/r16_release_1_2.rst).

**Release 1.2 is signed off.** `make signoff SIGNOFF_ARGS="-j 12 --record"` in a clean
checkout of 8d59594, whose RTL, constraints and flow scripts equal 679ebdf's, rebuilt every
level from an empty build folder to GDS, ECOs included, in 9,422 s (r19). It gave `SIGNOFF
PASS libeccio_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`, and every project part passed. `signoff run --release` at 691af52, with the run's
recorded figures, gave `SIGNOFF PASS libeccio_duc: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`. Figures in this README come from r19
(runs/r19_release_1_2_clean.rst) unless a row names another run.

## Releases

| release | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 704c645 | r10, clean rebuild | `signoff`: SIGNOFF PASS; `make signoff` failed in the project's clock report (`clk` 357.7 ps at SS) | first release |
| 1.0.1 | 1d96831 | r11; clean run in r15 | SIGNOFF PASS, every project part passed, also from an empty folder (r15) | clock balance stage after routing |
| 1.1 | 9edb679 | r15, from an empty folder | `make signoff`: SIGNOFF OPEN, open: rtl ('tool:'); `--release`: SIGNOFF FAIL on rtl; not signed off | clip flag (r13 RTL), patched into 1.0.1's layout |
| 1.2 | 8d59594 (RTL, constraints and flow of 679ebdf) | r19, from an empty folder | `make signoff`: SIGNOFF PASS, 28 passed, every project part passed; `--release` (691af52): SIGNOFF PASS, 29 passed | abort and AXI reset mends, AXI budgets against `s_axi_aclk`, laid out again from synthesis, a slew buffer in the ECO stage |

Release 1.1's 'tool:' reading of its rtl failures was wrong for the placed databases, whose
nets named after ports the check rightly refused (r16). Its failure on the patched final
database was not traced. Its patch flow runs at 7b7ccfd.

## Targets and results

Figures come from r19 (runs/r19_release_1_2_clean.rst), judged by `signoff` with `--record`
into runs/signoff.csv. `LANES` = 1. The design is flat, so the timing that `signoff` reports is
the flat timing of the whole block.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 °C, OCV 5%, extracted | 941.176 ps | setup +16.1 ps at SS, +278.5 ps at TT, +333.3 ps at FF, both modes | signoff, r19 |
| hold | 0 ps, 8 ps uncertainty | +17.5 ps at SS, +6.2 ps at TT, +0.5 ps at FF, both modes | signoff, r19 |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | pass: worst slew 316.0 ps at SS, 214.1 ps at TT, 181.6 ps at FF; worst load 14.4 fF of 23.0 fF; a buffer at each port | signoff electrical, r19 |
| cells | about 50,000 placed (`LANES` 1 to 3), synthesis at most 75,000 | 70,600 after routing, taps, fill and macros aside; 60,769 synthesised (58,292 logic) | signoff size, r19 |
| utilization at start | 50% | 48.8% of the outline sized at RTL freeze; 55.9% placed, macros included | floorplan check, r19 |
| outline | 1.6:1 east-west, at most 25,275 µm² | 200.88 × 125.82 µm (1.60:1), 25,275 µm² | signoff goals, r19 |
| update of all taps | 16,500 cycles | 8,226 (8 taps) | bench workload |
| composite interval | 2 cycles | 2 | bench workload |
| equalizer latency | 28 cycles | 21 (RTL assertion) | bench, all runs |
| coverage, lines / branches | 90% | 99.7% / 99.5% | signoff coverage, r19 |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | signoff mutants, r19 |
| SLVT share | at most 28% of cells | 11 of 70,600 cells (clock cells of the balance stage) | `check_vt_share.py`, r19 |
| pins by edge, macro orientation, fence, routing layers, chains | the plan's floorplan | 116 of 116 items pass on the final database | floorplan check, r19 |
| register file | area, slack per read port, overflow over its region | 564.9 µm² (3,673 cells, 781 of them registers); R0 to R3 +424.8, +120.7, +124.2, +246.9 ps at SS; 0 overflow over the fence | `make rf-final`, r19 |
| insertion delay, SS, extracted | 350 ps (`clk`), 420 ps (`axi_clk`) | 345.0 ps and 323.6 ps, after 11 balance swaps (369.2 ps before) | clock report, r19 |
| skew, SS and FF, extracted | 80 ps per domain | `clk` 68.9 ps at SS, 52.3 ps at FF; `axi_clk` 13.3 ps at SS, 8.0 ps at FF | clock report, r19 |
| AXI port budgets | 940 ps each way, from `s_axi_aclk` at its port | pass; `s_axi_aclk` reaches its pin at 335.0 ps at SS, 199.0 ps at FF | signoff slack, views check, r19 |
| scan shift, eight chains | every chain shifts | 8 of 8 pass on the final netlist, and the four broken netlists fail | `make scan-sim`, r19 |
| routing, DRC, LVS | clean | pass | signoff, r19 |
| IR drop, power | 3% per rail | 1.33% (9.3 mV) at 49.2 mW on the workload, 24.1 mW of it the fakerams' stated power, so an estimate | signoff, r19 |
| equivalence, gate-level simulation | final netlist equals RTL | equiv, rtl, structure, crossings and gatesim pass; the clip and workload runs pass on the final netlist under Icarus | signoff and `make netlist-sim`, r19 |

Figures that involve a fakeram pin rest on its typical-only timing view with a 10% derate,
and are estimates.

## Status

Closed:

- Specification, interface, unit notes, integration notes and the review table in `doc/`.
- Bit-exact Python model with self-tests and the two-sided echo demonstration.
- Full RTL at every `LANES` value, with `LANES` = 1 chosen after the first synthesis
  (runs/r01_first_synthesis.rst), and the RTL changes after freeze with their bench runs
  (r09, r13, r16).
- Self-checking testbench (twelve runs, the most that `signoff` takes), mutants and coverage
  under `signoff`, the equalizer test at `LANES` = 1, 2 and 3, the top-level bench at
  `LANES` = 2 and 3 (`make lanes`; CI runs `LANES` = 2), the four-state reset run and the
  `REFUSED` saturation test. The runs `capture_abort` and `reset_alone` hold the cases of
  release 1.2's three mends, each seen to fail on 1e1d696 (r16).
- Constraints for the `func` and `shift` modes, with the AXI ports against `s_axi_aclk`,
  and the project's own stages from synthesis to GDS and hand-off views (below).
- The rtl check passes files.synth and the final database of one synthesis with no point
  left to random runs. Its earlier failures came from nets named after ports in the layout
  netlists, which the final stage renames (r16).
- Release 1.2's layout: `make signoff` from an empty build folder at 8d59594 (r19). The ECO
  at SS puts a buffer after the logic driver of each net over 300 ps, so the inverted
  `test_mode` reads 115 to 164 ps at SS.
- Timing, routing, DRC, LVS, power grid, IR drop, equivalence, gate-level simulation, scan
  shift with its negative cases, hand-off views with the Liberty arc check, the register file
  report with its area, and the clock targets: see the targets above.
- CI: `.ci/run` runs `make ci`. A clean clone of 69fd8bf with an empty HOME passed in 553 s
  (9 minutes) on this machine. The commit after it changes only this line.

Open:

- The worst slew at SS is 316.0 ps against 320 ps, on the QN of
  `u_eq.u_rf.coef[408]_reg`. The slew stage moves a driver to SLVT only over the limit, and
  the ECO stage buffers only logic drivers.
- The spare cells and the clock tree with margin of the release 1.2 review (findings 21, 22
  and 24) were not built.

## RTL freeze

The RTL was frozen at bc36e16 and moved to 21aa47c (r09: a command accepted in the cycle a
core reset started was carried out after it), to 1e1d696 for release 1.1 (r13: the clip
flag, on a change request) and to e179bd8 for release 1.2 (r16: the abort and AXI reset
mends). Each change has its reason and its bench run in runs/: the run `core_reset_edge`
fails on bc36e16, the run `clip` fails on 1d96831, and the new parts of `capture_abort` and
`reset_alone` fail on 1e1d696. Every later RTL change needs such a record.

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
- Hold at FF has 0.5 ps to spare (r19). A block-level hold margin for flat timing at the
  SoC is not left.
- The clock balance stage chooses its swaps at SS alone, on the ECO stage's extraction. FF
  is judged afterwards by the clock report and sign-off, not by the stage.
- The SS and FF SPEF views carry the same parasitics, because the kit's extraction rules
  have one corner. Sign-off also serves both corners with one set of rules.
- The ECO stage (`make eco`) routes with the router's passes over the whole die, starting
  from the fresh-session markers. In r19 a hold buffer and a slew buffer at SS cost 48
  minutes, and the FF session's 26 minutes cleared the markers that it left. The patch route of
  release 1.1 (`flow/scripts/patch_route.tcl`) routes only the changed nets and is not used
  here.
- Scan stitching, the output port buffers and the forwarded clock leave internal nets with
  port names, which a netlist written before the final stage joins to the ports. The final
  stage renames them, so every earlier database fails `rtl` and `equiv` as written (r16).
- The tree stage still misses the insertion target on its own estimate (368.9 ps for `clk`
  at SS on the ECO's extraction in r16), and the routed clock meets 350 ps only through the
  balance stage's 11 swaps (345.0 ps in r19).
- An abort handshaken 2 edges before an update's last commit lets that commit happen and
  ends `busy` by the abort's bound, 8 edges after the handshake, as the specification's
  Abort paragraph states. The model ends the update 1 edge after that commit instead, and
  no bench run reads `STATUS` at that edge, so the model's error is not caught.
- `make lint` stops on the kit clock gate, which it has no model for, and on five `-Wall`
  warnings (unused address bits 1:0 among them).
- The command's default mutant draw holds no mutant in the clip flag's lines. With
  `--seed 3` it drew one (a sum bit stuck at 1 in `word_clips`), which `clip` caught, and
  ten of eleven hand-made mutants of the new logic fail the bench. The eleventh, the core
  taking the clear without its sampling edge, passes every run and is held equivalent by
  reasoning, not by proof (r13).
- Three rules of the clip flag are not driven by the bench: a clear handshaken at the last
  `s_axi_aclk` edge before an AXI reset reaches the slave, a clear still pending when a core
  reset takes effect, and a `STATUS` write with address and data on different edges.
- `make netlist-sim` runs two of the bench's twelve runs on the final netlist under Icarus,
  because the workload alone takes 10 to 13 minutes there.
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
| `make eco` | hold repair on the routed database, one corner a session; at SS also a BUFx4 at the logic driver of each net over 300 ps (`ECO_SLEW_BUFFER`); with `ECO_REPAIR=1` also slew repair and output buffers; the changed nets are routed with the router's passes over the whole die | none when nothing is repaired, 74 min for two buffers (r19) |
| `make balance` | clock cells moved between LVT, SLVT and RVT on the routed database at SS (no wire moves); routed clock report | 6 min |
| `make final gds views` | final database, GDS and hand-off views | 10 min |
| `make slew` | drivers of pins over the slew limit at SS moved to SLVT on the balanced database (no wire moves) | 1 min |
| `make signoff` | the whole layout from synthesis, the project's own checks and `signoff run` | 2 h 13 min to the final GDS from an empty folder, then 24 min of views, checks and `signoff run` (r19) |

Release 1.1's patch flow (`make base`, `make patch`, `make patch-drc`, `make patch-fix-test`)
builds release 1.0.1 in its own checkout and patches the clip flag into it. Its make file
(`flow/patch.mk`) and scripts stay in the tree, outside the build and CI, and run at
7b7ccfd.

`make signoff` runs the GDS and views, the Liberty arc check (`make views-check`), the
targets that the command does not measure (outline, pin sides, macros, utilization and taps
on the final database, insertion delay and skew per domain after routing, the SLVT share),
the scan shift simulation and its negative cases, the four-state run, the testbench's clip
and workload runs on the final netlist under Icarus and its negative case on a copy of it
with the clip flag flop's D tied low (`make netlist-sim netlist-sim-test`), every check of the command in both modes, and the register file report on the final database with sign-off's
SS parasitics (`make rf-final`) and its negative case. It fails if any of them fails or
cannot run.

Other targets: `make lint`, `make bench`, `make lanes` (top-level bench at `LANES` = 2 and
3), `make refused`, `make synth`, `make synth-timing`, `make floorplan-check`,
`make clock-report`, `make slew-compare` (global-route slew against extraction), `make
spef-compare` (the flow's extraction against sign-off's), `make final-check-test`,
`make gds-check-test`, `make views-check-test`, `make worst-paths`, `make flavor-picture`
(the final layout with the cells that are not LVT ringed), `make route-drc` (the router's check in a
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
