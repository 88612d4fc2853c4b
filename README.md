# Libeccio-DUC

Libeccio-DUC is a dual-band digital upconverter with adaptive group-delay equalization,
built as one flat ASAP7 hard macro clocked at 1.0625 GHz. Each band's 16-bit complex
stream at 66.4 Msps is equalized by an adaptive complex FIR, interpolated by 8 through three
halfband stages, mixed to its carrier offset by its own NCO, and added to the other band
into one composite stream for the DAC at 531.25 Msps. A block LMS engine compares captured
reference samples with the observation receiver's feedback and corrects the equalizer taps.
The block has five fakeram macros, an AXI4-Lite register interface and full scan.

![placed layout](runs/r02_first_placement.png)

The block is **not signed off**. It has been synthesized, placed and given a first clock
tree and global route; detailed routing, GDS and the full sign-off run are still open (see
Status).

## Targets and results

Figures come from the runs in runs/runs.rst: placement from e739479 with the repair stage
committed in f5982e1, and the clock tree from 1b8a506 with the stages committed in d9e91ac.
The bench, coverage and mutant figures are from bc36e16, whose RTL and tests are those of
main. `LANES` = 1.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 °C, OCV 5% | 941.176 ps | WNS −1.7 ps after placement and repair (ideal clocks) | r02 placement |
| cells | about 50,000 placed (`LANES` 1 to 3) | 63,069 placed before the clock tree, taps aside | r02 placement |
| utilization at start | 50% | 49.6% | r02 placement |
| outline | 1.6:1 east-west | 200.88 × 125.82 µm (1.60:1) | r02 placement |
| update of all taps | 16,500 cycles | 8,226 (8 taps) | bench workload |
| composite interval | 2 cycles | 2 | bench workload |
| equalizer latency | 28 cycles | 21 (RTL assertion) | bench, all runs |
| coverage, lines / branches | 90% | 99.7% / 99.5% | signoff coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | signoff mutants |
| SLVT share | at most 28% of cells | 0% of 63,069 (LVT only so far) | `make vt-share`, r02 placement |
| pins by edge, macro orientation, fence, routing layers, chains | the plan's floorplan | all items pass | floorplan check, r02 |
| register file | report area, slack per read port, overflow | see r02 and the register file report | r02 placement |
| insertion delay, SS | 350 ps (`clk`), 420 ps (`axi_clk`) | 378.3 and 423.8 ps, missed | r03 clock tree |
| skew, SS | 80 ps per domain | 127.7 ps (`clk`, missed), 67.5 ps (`axi_clk`) | r03 clock tree |
| hold at FF | 8 ps uncertainty | +9.9 ps in `clk`; crossings unchecked | r03 clock tree |
| IR drop, DRC, LVS, routed timing | see the statement of work | not run yet (detailed route stopped) | r03 |

## Status

Closed:

- Specification, interface, unit notes and the review table in `doc/`.
- Bit-exact Python model with self-tests and the two-sided echo demonstration.
- Full RTL at every `LANES` value, with `LANES` = 1 chosen after the first synthesis
  (runs/r01_first_synthesis.rst).
- Self-checking testbench (nine runs), mutants and coverage under `signoff`, the equalizer
  test at `LANES` = 1, 2 and 3, and the four-state reset run.
- Constraints for the `func` and `shift` modes, synthesis, floorplan, power grid, scan
  insertion and stitching, placement and setup repair as the project's own stages.
- CI: `.ci/run` runs `make ci`, which passed from a clean checkout in about 30 minutes.

Open:

- A clock tree that meets insertion and skew (runs/r03: the specification's trunk is not
  built yet), detailed routing, GDS, hand-off views and the full `signoff` run in both
  modes. `make cts grt route` runs the first attempts, outside CI.
- Two endpoints miss setup by up to 1.7 ps after placement repair, with ideal clocks.
- The scan shift simulation needs the routed netlist. The clock report (`make
  clock-report`) and the SLVT share check exist and run.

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

It runs the model tests, `signoff run signoff/libeccio_duc.toml --only lock,design,bench,mutants`,
the equalizer test at each lane count, the four-state reset run, the floorplan checker's own
negative case, synthesis through placement and its setup repair with the flow's checks,
and `signoff run --early` on the repaired database. It takes about 30 minutes. Stages are rebuilt when the content of their
inputs changes. Results go to `build/`, which should be a link to a cache folder outside the
checkout.

Other targets: `make lint`, `make bench`, `make synth`, `make synth-timing`, `make place`,
`make floorplan-check`.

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
| `tests/` | generated cases, equalizer test at each lane count, four-state run |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, units, review table, integration notes |
| `runs/` | run table and run records |
