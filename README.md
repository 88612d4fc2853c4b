# Libeccio-DUC

Libeccio-DUC is a dual-band digital upconverter with adaptive group-delay equalization,
built as one flat ASAP7 hard macro clocked at 1.0625 GHz. Each band's 16-bit complex
stream at 66.4 Msps is equalized by an adaptive complex FIR, interpolated by 8 through three
halfband stages, mixed to its carrier offset by its own NCO, and added to the other band
into one composite stream for the DAC at 531.25 Msps. A block LMS engine compares captured
reference samples with the observation receiver's feedback and corrects the equalizer taps.
The block has five fakeram macros, an AXI4-Lite register interface and full scan.

![routed layout](runs/r07_route.png)

The block is **not signed off**. It has been routed clean and taken to GDS (r07), and a whole
`signoff` run in both modes passed every check but two: hold misses by 0.006 ps at one endpoint
at SS, and 10 pins are up to 17 ps over the slew limit with 6 scan outputs unbuffered. Both are
listed in signoff/pending with their figures. The ECO that repairs them was stopped in its
reroute (r08).

## Targets and results

Figures come from the runs in runs/runs.rst. The layout and sign-off figures are from run r07,
made by the flow of dc3250d (sign-off figures in runs/signoff.csv, from one whole run). The
bench, coverage and mutant figures are from the RTL frozen at bc36e16, which is that of main.
`LANES` = 1.

The design is flat, so the timing that `signoff` reports is the flat timing of the whole
block.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 °C, OCV 5%, extracted | 941.176 ps | setup +19.6 ps at SS, both modes, every corner | signoff, r07 |
| hold | 0 ps, 8 ps uncertainty | missed by 0.006 ps at 1 endpoint at SS in both modes (`scan_in[2]`); met at TT and FF | signoff, r07 |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | missed: 10 pins up to 0.3372 ns against 0.32 ns at SS, 6 `scan_out` ports without a buffer | signoff, r07 |
| cells | about 50,000 placed (`LANES` 1 to 3) | 70,336 after routing, taps, fill and macros aside (62,649 synthesised) | r07 final, signoff size |
| utilization at start | 50% | 49.6%; 48.4% of the free core after routing, fill aside | r02, r07 final |
| outline | 1.6:1 east-west | 200.88 × 125.82 µm (1.60:1) | r02 placement |
| update of all taps | 16,500 cycles | 8,226 (8 taps) | bench workload |
| composite interval | 2 cycles | 2 | bench workload |
| equalizer latency | 28 cycles | 21 (RTL assertion) | bench, all runs |
| coverage, lines / branches | 90% | 99.7% / 99.5% | signoff coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | signoff mutants |
| SLVT share | at most 28% of cells | 0% of 70,336 | `check_vt_share.py`, r07 final |
| pins by edge, macro orientation, fence, routing layers, chains | the plan's floorplan | 113 of 113 items pass on the final database | floorplan check, r07 final |
| register file | report area, slack per read port, overflow | see r02 and the register file report | r02 placement |
| insertion delay, SS, extracted | 350 ps (`clk`), 420 ps (`axi_clk`) | 345.5 and 319.1 ps | clock report, r07 |
| skew, SS and FF, extracted | 80 ps per domain | `clk` 75.9 and 48.7 ps, `axi_clk` 15.5 and 9.0 ps | clock report, r07 |
| scan shift, eight chains | every chain shifts | 8 of 8 pass on the final netlist | `make scan-sim`, r07 |
| routing, DRC, LVS | clean | router 0 violations; signoff routing, DRC (kit deck) and LVS find no error | signoff, r07 |
| IR drop, power | 3% per rail | pass at 49.5 mW on the workload (fakeram power as stated, so an estimate) | signoff, r07 |
| equivalence, gate-level simulation | final netlist equals RTL | pass (equiv, rtl, structure, crossings, gatesim) | signoff, r07 |

## Status

Closed:

- Specification, interface, unit notes, integration notes and the review table in `doc/`.
- Bit-exact Python model with self-tests and the two-sided echo demonstration.
- Full RTL at every `LANES` value, with `LANES` = 1 chosen after the first synthesis
  (runs/r01_first_synthesis.rst).
- Self-checking testbench (nine runs), mutants and coverage under `signoff`, the equalizer
  test at `LANES` = 1, 2 and 3, and the four-state reset run.
- Constraints for the `func` and `shift` modes, and the project's own stages from synthesis
  to GDS and hand-off views (below).
- Scan: eight chains on the layout netlist pass the project's shift simulation (`make
  scan-sim`), which fails on four kinds of broken netlist (`make scan-sim-test`).
- Clock trees: the project's clock report passes insertion delay and skew in both domains
  at SS and FF on the extracted layout (r07).
- Routing: the detailed route ends with 0 violations (r07, 1 h 42 min at 14 threads), and
  signoff's routing, DRC and LVS checks find no error in its GDS (each failed only on its
  stale pending row, which was then removed).
- Hand-off views built by `make views` from the clean layout: GDS, LEF, Liberty at SS and
  FF (one corner a session), netlist, SPEF and the SDC of each mode.
- RTL freeze (below), and coverage in CI.
- CI: `.ci/run` runs `make ci`, which passed from a clean checkout with an empty HOME in
  27 minutes at 1142ffe.

Open:

- Sign-off: the two items in signoff/pending, hold at one endpoint at SS (−0.006 ps) and the
  electrical check (10 slew misses, 6 `scan_out` ports without a buffer). `make eco
  ECO_REPAIR=1` repairs both on the routed database with buffers, but the router then takes
  up the whole block again, and that run was stopped in its second pass (r08). The default,
  `ECO_REPAIR = 0`, repairs only real hold misses and reproduces r07.
- `make signoff` has not been run from a clean checkout. This session's sign-off was one
  whole `signoff run` with `--record` on the r07 layout, with the project's own scripts
  (floorplan check, clock report, SLVT share, scan shift and its negative cases, four-state
  run) run beside it.

## RTL freeze

The RTL is frozen at bc36e16, the last commit that changed `rtl/`. Every later RTL change
needs a reason from a report, a review or a failing test, recorded in runs/. None has been
made since.

## Known weaknesses

These were found by tests, by unit benches or by reasoning, and are not fixed:

- A command that the AXI side accepts in the cycle a core reset starts is carried out after
  the reset. An update then runs on the old capture although `capture_valid` is 0.
- W1 waits one cycle longer than needed after a W0 commit. The two never meet in this
  design, because AXI writes and restores are refused during an update, so only the unit
  test sees it.
- Three mutants cannot be seen at the ports: the reset value of the lane pipeline's
  `op_last`, `acc_last` stuck at 1, and an extra read enable on the capture macros. Each
  was worked through and the port traces compared; they are listed, not hidden.
- The equalizer's release stage and lane-sum register have no cycle to spare when a sample
  waits the full 8 cycles for its window.
- Not verified: `REFUSED` reaching 0xFFFF, a write accepted exactly as a core reset
  starts, and `LANES` = 2 and 3 beyond the equalizer unit test. At `LANES` = 3 an
  update takes 24,614 cycles, over the 16,500 of the statement of work.
- The halfband generator reproduces the specification's integers with reweighting settings
  chosen to match them, so it shows that the table is a near-equiripple design, not how it
  was first made.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, `signoff run signoff/libeccio_duc.toml --only
lock,design,bench,coverage,mutants`, the equalizer test at each lane count, the four-state
reset run, the floorplan checker's own negative case, synthesis through placement and its
setup repair with the flow's checks, the SLVT share check and its negative case, and
`signoff run --early` on the repaired database. It takes about 30 minutes. Stages are
rebuilt when the content of their inputs changes. Results go to `build/`, which should be a
link to a cache folder outside the checkout.

The layout flow, outside CI, runs in stages:

| target | stage | time on 8 threads |
|---|---|---|
| `make repair` | synthesis, floorplan, macros, pins, fence, power grid, scan, placement, setup repair | 30 min |
| `make tree cts hold` | clock tree, its hookup and repair, port buffers, hold at FF then SS alone, clock report | 20 min |
| `make grt` | global route with slew, setup and hold repair | 12 min |
| `make route` | detailed route to the end, antennas, extraction | 1 h 48 min (14 threads) |
| `make eco` | hold repair on the routed database, one corner a session (with `ECO_REPAIR=1` also slew and output buffers); routed clock report | 5 min with nothing to repair, a whole reroute otherwise |
| `make final gds views` | fill, final database, GDS and hand-off views | 6 min |
| `make signoff` | everything above, then the project's own checks and `signoff run` | |

`make signoff` runs the GDS and views, the targets that the command does not measure
(outline, pin sides, macros, utilization and taps on the final database, insertion delay and
skew per domain after routing, the SLVT share, the register file report), the scan shift
simulation and its negative cases, the four-state run, and then every check of the
command in both modes. It fails if any of them fails or cannot run.

Other targets: `make lint`, `make bench`, `make synth`, `make synth-timing`,
`make floorplan-check`, `make clock-report`, `make final-check-test`, `make gds-check-test`,
`make views-check-test`.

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
