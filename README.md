# kenmare-kf

kenmare-kf is the cavity-field Kalman estimator and drive optimizer of an eight-cavity LLRF
controller. For each cavity in turn it runs one update of a six-state extended Kalman filter (field
I/Q, beam loading I/Q, detuning, half-bandwidth), applies probe I and probe Q as two sequential scalar
corrections, and multiplies the estimate by linear-quadratic gains looked up by half-bandwidth to form
the drive correction. Arithmetic is IEEE binary32 on two multiply-add lanes, a reciprocal unit and a
32-entry register file, stepped by a generated schedule, and every result is bit-exact against the
Python model. The block `kenmare_kf` is a flat hard block on IHP SG13G2 at 120 MHz with five kit
SRAMs.

![layout](runs/layout.png)

The block is **not signed off**. The RTL, model, testbench, constraints and flow are complete at full
size, the design is placed and its clock tree built (run P4). Its global route converges with no
overflow (run P6), and detailed routing has not run yet. No GDS, extracted
timing or full `signoff run` exists yet, so DRC, LVS, antenna, extracted setup and hold, power and
static drop are unmeasured. The open items are listed below the table. The RTL is not yet
frozen.

## Targets and results

Figures name their run (records in `runs/`) and the commit it was made from. "Placed" figures are
at the slow corner with ideal clocks and placement parasitics.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| `clk` 120 MHz (8.333 ns), setup at the slow corner with OCV | -0.022 ns placed; -0.333 ns after the clock tree | P3, P4 at e873b21 |
| hold at the fast corner | +0.040 ns after the clock tree | P4, e873b21 |
| `aclk` 60 MHz, related to `clk` | timed as related clocks, 0.5 ns pin skew as inter-clock uncertainty | constraints |
| scan shift at 25 MHz, full scan, 8 chains | 5,490 scan flops in 7 `clk` chains and 1 `aclk` chain, shifted through every chain; shift-mode timing not yet run | `make check-scan-shift`, P4 |
| RF 5.4 ns, resonance 3.7 ns, AXI4-Stream 3.3 ns, AXI4-Lite 8.3 ns | constrained from the mean clock arrival; early sign-off passes in both modes | `make test-early`, ec95b1d |
| clock gating throughout | 63 clock gates (32 on the register file entries) | synthesis, P3 |
| outline 1.4:1 at 53% starting utilization | core 1745.28 x 1247.40 um (1.399:1), 52.9% | P4, e873b21 |
| static IR drop 3% per rail | 0.47% (VDD), 0.26% (VSS) of 1.32 V, an estimate at a flat 20% toggle rate on the placed design | P4, e873b21 |
| update at most 420 cycles, round at most 3,400 | 168 and 1,344 cycles (`FIGURE update_cycles`, `round_cycles`) | bench, ec95b1d |
| about 32,000 placed cells (ceiling 64,000) | 35,917 synthesized, 44,750 placed | P3, P4 |
| bit-exact against the model | 9 bench runs pass; 29 of 30 and 19 of 20 mutants caught; 99.9% lines, 99.2% branches | bench, ec95b1d |
| register file report | 20.3% of the standard-cell area, worst port slack 0.078 ns (on the clock-tree database) | `runs/register_file.rst`, P4 |
| routing on Metal2 to Metal5 | global route 33.1% of capacity, no overflow, 4.67 m of wire; detailed route not run | P6 |
| DRC, LVS, antenna, extracted timing, power | not run | |

Open items: detailed routing, ECO, finish and GDS;
the full `signoff run` and `make signoff`; the resonance port's `rc_ready` path and the reset recovery path, which fail by 0.33 ns and 0.23 ns after the
clock tree (run P4); tie cells are still one per unused flop reset pin, although the flow asks
`repair_tie_fanout` for up to eight. The block is flat, so flat timing across a hierarchy does not
apply.

## Using the repository

You need the tools of the machine this project is built on: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11, the IHP SG13G2 PDK under `$PDK_ROOT`
and the ihp-sg13g2 platform files of OpenROAD-flow-scripts under `$FLOW_HOME` (read where they lie),
and the `signoff` command, which is the project's sign-off. Nothing is fetched from the network.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model and schedule checks, unit benches, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through scan stitching with its checks, the scan shift simulation and `signoff run --early` |
| `make synth` | synthesis into `build/synth/kenmare_kf.v` |
| `make place`, `make cts`, `make route`, `make finish` | the layout stages, each saved as a database in `build/layout/` |
| `make views` | the hand-off views in `build/views/`: GDS, LEF abstract, Liberty at the slow and fast corners, netlist, SPEF and SDC |
| `make signoff` | rebuilds everything from the RTL to GDS and runs `signoff run signoff/kenmare_kf.toml` and the project's own checks (hours) |
| `make model` | regenerates the test vectors and the schedule ROM from the model |

Every stage reruns when the content of its inputs changes. `build/` is a scratch folder and is
never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `kf_schedule_rom.sv` is generated by `model/schedule.py` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the update graph, the scheduler and the vector generator |
| `tests/unit/`, `tests/cases/` | unit benches of the arithmetic and the generated vectors |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own SDC |
| `flow/` | synthesis and layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks for what the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the specification's locked limits and the open items |
| `doc/` | the specification (`plan.rst`), the interface specification and the design review |
| `runs/` | the table of runs, a record of each run that decided something, and the register file report |
