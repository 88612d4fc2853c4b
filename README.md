# Libeccio-DUC

Libeccio-DUC is a dual-band digital upconverter with adaptive group-delay equalization,
built as one flat ASAP7 hard macro clocked at 1.0625 GHz. Each band's 16-bit complex
stream at 66.4 Msps is equalized by an adaptive complex FIR, interpolated by 8 through three
halfband stages, mixed to its carrier offset by its own NCO, and added to the other band
into one composite stream for the DAC at 531.25 Msps. A block LMS engine compares captured
reference samples with the observation receiver's feedback and corrects the equalizer taps.
The block has five fakeram macros, an AXI4-Lite register interface and full scan.

![routed layout](runs/r10_route.png)

The block is **signed off** at commit 0622922 (run r11). `make signoff` passes every part:
the `signoff` command gives SIGNOFF PASS in both modes at every corner, and the project's own
scripts (floorplan and outline, clock report at SS and FF, SLVT share, scan shift and its
negative cases, four-state run, register file report, Liberty arc check) pass.
`signoff run --release` gives SIGNOFF PASS as well, and signoff/pending is empty. The
layout is r10's clean rebuild with the clock balance stage after routing, which brought
`clk` within its insertion and skew targets at SS (runs/r11_clock_balance.rst). Commits
after 0622922 change tests, documents, run records and two report targets
(`make flavor-picture`, `make route-drc`), nothing that a stage of the layout reads.

## Targets and results

Figures come from the sign-off run r11 at 0622922 (runs/r11_clock_balance.rst), judged by
`signoff` with `--record` into runs/signoff.csv. r11 reran the stages after the ECO on the
layout of the release run r10 (runs/r10_clean_signoff.rst), which was built from an empty
folder by the flow of 704c645, whose stages up to the ECO have the same inputs at 0622922.
The RTL is frozen at 21aa47c. `LANES` = 1. The design is flat, so the timing that
`signoff` reports is the flat timing of the whole block.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 °C, OCV 5%, extracted | 941.176 ps | setup +12.8 ps at SS, +261.2 ps at TT, +322.5 ps at FF, both modes | signoff, r11 |
| hold | 0 ps, 8 ps uncertainty | +18.0 ps at SS, +12.7 ps at TT, +6.1 ps at FF, both modes | signoff, r11 |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | pass (worst slew 312.2 ps at SS in the flow's extraction against 320 ps, r10); 120 port buffers | signoff electrical, r11 |
| cells | about 50,000 placed (`LANES` 1 to 3) | 70,497 after routing, taps, fill and macros aside (61,909 synthesised) | signoff size, r11 |
| utilization at start | 50% | 49.3% at the floorplan; 48.5% of the free core after routing, fill aside | r10 floorplan, final |
| outline | 1.6:1 east-west, at most 25,275 µm² | 200.88 × 125.82 µm (1.60:1), 25,275 µm² | signoff goals, r10 |
| update of all taps | 16,500 cycles | 8,226 (8 taps) | bench workload |
| composite interval | 2 cycles | 2 | bench workload |
| equalizer latency | 28 cycles | 21 (RTL assertion) | bench, all runs |
| coverage, lines / branches | 90% | 99.5% / 99.4% | signoff coverage, r11 |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | signoff mutants, r11 |
| SLVT share | at most 28% of cells | 7 of 70,497 cells (0.01%), all clock cells; one RVT clock gate | `check_vt_share.py`, r11 final |
| pins by edge, macro orientation, fence, routing layers, chains | the plan's floorplan | 116 of 116 items pass on the final database | floorplan check, r11 final |
| register file | area, slack per read port, overflow over its region | R0 to R3 +417.9, +101.0, +246.4, +230.8 ps at SS; 0 overflow over the fence (doc/integration.rst) | `make rf-final`, r11 |
| insertion delay, SS, extracted | 350 ps (`clk`), 420 ps (`axi_clk`) | 344.2 ps and 318.7 ps (r10: 357.7 ps for `clk`, missed) | clock report, r11 |
| skew, SS and FF, extracted | 80 ps per domain | `clk` 73.7 ps at SS, 58.2 ps at FF; `axi_clk` 14.0 and 7.8 ps (r10: 99.9 ps for `clk` at SS, missed) | clock report, r11 |
| scan shift, eight chains | every chain shifts | 8 of 8 pass on the final netlist, and the four broken netlists fail | `make scan-sim`, r11 |
| routing, DRC, LVS | clean | router 0 violations; signoff routing, DRC (kit deck) and LVS pass | signoff, r11 |
| IR drop, power | 3% per rail | 1.36% (9.5 mV) at 49.6 mW on the workload, 24.1 mW of it the fakerams' stated power, so an estimate | signoff, r11 |
| equivalence, gate-level simulation | final netlist equals RTL | equiv, rtl, structure, crossings and gatesim pass; rtl with the halfband history flops that synthesis repacked listed as retimed | signoff, r11 |

Figures that involve a fakeram pin rest on its typical-only timing view with a 10% derate,
and are estimates.

## Status

Closed:

- Specification, interface, unit notes, integration notes and the review table in `doc/`.
- Bit-exact Python model with self-tests and the two-sided echo demonstration.
- Full RTL at every `LANES` value, with `LANES` = 1 chosen after the first synthesis
  (runs/r01_first_synthesis.rst), and the RTL change after freeze with its bench run (r09).
- Self-checking testbench (eleven runs), mutants and coverage under `signoff`, the equalizer
  test at `LANES` = 1, 2 and 3, the top-level bench at `LANES` = 2 and 3 (`make lanes`; CI
  runs `LANES` = 2), the four-state reset run and the `REFUSED` saturation test. The run
  `core_reset_read` reads `STATUS`, `NCO_FREQ0`, a coefficient and `REFUSED` with the
  handshake on each `s_axi_aclk` edge from before `rst_n` falls to the second output edge
  after the core reset. The `sets` run at `LANES` = 3, a listed miss before dc87bde, failed
  because its mask after a restore was shorter than the specification's restore time and
  halfband delay allow. The mask is now derived from those rules.
- Clock targets after routing: the clock balance stage (`make balance`) moves eight clock
  cells between threshold flavours on the routed database, so `clk` meets 350 ps and 80 ps
  at SS and FF without a new route (r11).
- Constraints for the `func` and `shift` modes, and the project's own stages from synthesis
  to GDS and hand-off views (below).
- Timing and electrical sign-off: setup, hold, slew, capacitance and port buffers pass at
  every corner in both modes on the r11 layout. The output ports are buffered at the hold
  stage with the inputs, and slew is repaired once more at global route.
- Scan: eight chains on the final netlist pass the shift simulation, which fails on four
  kinds of broken netlist.
- Routing, DRC, LVS, power grid and IR drop pass (r11), and the final netlist matches the
  RTL (`rtl`, with the halfband history flops that synthesis repacked listed as retimed).
- Hand-off views from the final database: GDS, LEF, Liberty at SS and FF (one corner a
  session), netlist, SPEF and a standalone SDC for each mode, with their own checks and the
  Liberty arc check against the block's timing (`make views-check`), each seen to fail on a
  broken view.
- Register file report on the final database with sign-off's SS parasitics, in `make
  signoff`, with its section check.
- CI: `.ci/run` runs `make ci`. The CI run of e0b4693 passed in 20 minutes (1,197 s). A
  clean clone of 59f1173 with an empty HOME passed in 25 minutes (1,499 s) on this machine
  with nothing else running, of which placement took 1,066 s, and one of 90f530f in 1,463 s. The 20 minutes that CI aims
  at are therefore not met here, because global placement, which the statement of work
  asks for in CI, is shared with the layout flow and was left as it is.

Open:

- The tree stage still misses the insertion target on its own estimate (366.4 ps for `clk`
  at SS in r10), and the routed clock depends on the balance stage. A tree built to match
  the routed clock's behaviour was not tried, since it costs a full route.
- The ECO stage (`make eco`) routes only near the changed nets since r10, with track
  assignment over 6.5% of the wires, but the router's first passes still work over the
  whole die, so an ECO of two buffers was on course for over an hour (r10). No violation
  needed a routed ECO in r10 or r11; the clock fix of r11 moves no wire. A likely cause was
  found in r11: the router's own check in a fresh session (`make route-drc`) finds 789
  markers on the routed database, which the router left with none and sign-off's DRC
  passes (544 end-of-line keep-out, 154 metal spacing, 45 corner spacing, 38 end-of-line
  spacing, 7 minimum width, 1 short). An ECO session meets them in every tile of its first
  pass. Why a fresh session sees them was not traced.
- The block was not rebuilt from an empty folder at 0622922 (about 4.5 hours). Its stages
  up to the ECO are r10's, whose inputs are the same.
- CI takes 25 minutes here against the 20 it aims at (above).

## Sign-off (r11)

`make signoff` ran at 0622922 on the r10 build folder, where every stage up to the ECO has
the same inputs, so the clock balance and every stage after it were rebuilt. Its verdicts:

    make signoff (0622922, SIGNOFF_ARGS="-j 8 --record"): SIGNOFF PASS libeccio_duc:
        28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
        every other part passed; make signoff exited 0 (48 minutes)
    signoff run --release (0622922): SIGNOFF PASS libeccio_duc: 29 passed; not applicable:
        frozen, antenna, rebuilt, levels, faults

A first attempt passed `--record` and `--release` together, which the command refuses
("write it in a run of your own"); the project's parts before it passed.

## Release 1.0

Release 1.0 is commit 704c645. The release run's `make signoff` ran on it in a clean clone
(r10), and the commits after it change only documents and run records. Its verdicts:

    make signoff (f9911fd, first run): SIGNOFF FAIL libeccio_duc (not signed off): 25 passed;
        failed: rtl, slack, electrical
    make signoff (704c645): SIGNOFF PASS libeccio_duc: 28 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults, record
        make signoff failed in: signoff-clocks
    signoff run --release (704c645): SIGNOFF PASS libeccio_duc: 29 passed; not applicable:
        frozen, antenna, rebuilt, levels, faults

`make views` builds the hand-off views from the final database into `build/flow/views/`:
GDS (82.9 MB), LEF (41.9 kB), netlist (7.9 MB), Liberty at SS (194.0 kB) and FF (193.5 kB),
SPEF at SS and FF (92.6 MB each) and the SDC of the `func` (110.8 kB) and `shift` (108.4 kB)
modes (r11). doc/integration.rst gives what the SoC needs to
use them.

## RTL freeze

The RTL was frozen at bc36e16 and moved to 21aa47c, the last commit that changed `rtl/`.
That change has its reason in runs/r09_core_reset_edge.rst: a command that the AXI side
accepted in the cycle a core reset started was carried out after the reset, against the
specification's reset rules. The bench run `core_reset_edge` fails on the RTL of bc36e16 and
passes on 21aa47c. Every later RTL change needs such a reason, recorded in runs/.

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
- At `LANES` = 3 an update takes 24,610 cycles, over the 16,500 of the statement of work.
- The interface does not state the data of a register read handshaken before the edge at
  which a core reset takes effect and answered after it, so the bench run `core_reset_read`
  takes the old or the reset value there. In the RTL every such register read is answered
  before the reset. A read handshaken on that edge is refused with SLVERR whatever its
  address, which the interface now states and the run checks.
- Hold at FF has 6.1 ps to spare (r11), on a scan path from the NCO accumulator to
  `freq1[4]_reg`. A block-level hold margin for flat timing at the SoC is not left.
- The clock balance stage chooses its swaps at SS alone, on the ECO stage's extraction. FF
  is judged afterwards by the clock report and sign-off, not by the stage.
- The SS and FF SPEF views carry the same parasitics, because the kit's extraction rules
  have one corner. Sign-off also serves both corners with one set of rules.
- The ECO stage's trial with two buffers left 308 M1 and M2 spacing markers after the
  router's first pass, where the full route had none (r10). They were not traced.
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
| `make final gds views` | fill, final database, GDS and hand-off views | 10 min |
| `make signoff` | everything above, then the project's own checks and `signoff run` | |

`make signoff` runs the GDS and views, the Liberty arc check (`make views-check`), the
targets that the command does not measure (outline, pin sides, macros, utilization and taps
on the final database, insertion delay and skew per domain after routing, the SLVT share),
the scan shift simulation and its negative cases, the four-state run, every check of the
command in both modes, and the register file report on the final database with sign-off's
SS parasitics (`make rf-final`) and its negative case. It fails if any of them fails or
cannot run.

Other targets: `make lint`, `make bench`, `make lanes` (top-level bench at `LANES` = 2 and
3), `make refused`, `make synth`, `make synth-timing`, `make floorplan-check`,
`make clock-report`, `make slew-compare` (global-route slew against extraction), `make
spef-compare` (the flow's extraction against sign-off's), `make final-check-test`,
`make gds-check-test`, `make views-check-test`, `make worst-paths`, `make flavor-picture`
(the final layout with the cells that are not LVT ringed), `make route-drc` (the router's
check in a fresh session on the routed database).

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
