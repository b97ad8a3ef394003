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

The block is **not signed off**. Run P8 took it from a clean checkout to a routed GDS and ran the
full `signoff run` on it in both modes at every corner: SIGNOFF FAIL, 23 checks passed, and routing,
antenna, DRC, LVS, slack, clocks, electrical and record failed, because the placement does not route
cleanly. Every miss stands in `signoff/pending` with its figure, and the open items are listed below
the table. The functional, logic and layout checks that do not depend on the route (bench, gate
simulation, coverage, mutants, equivalence, structure, crossings, SDC, constraints, exceptions,
placement, macros, grid, power, static drop, faults) pass.

**RTL freeze.** The RTL is frozen at commit 5a072c2, the last change to `rtl/`. From then on an RTL
change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures name their run (records in `runs/`) and the commit it was made from. "Placed" figures are
at the slow corner with ideal clocks and placement parasitics.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| `clk` 120 MHz (8.333 ns), setup at the slow corner with OCV | +0.234 ns placed; +0.297 ns after the clock tree; -6.626 ns on the routed block (1,304 endpoints), which is not cleanly routed; -0.152 ns at the typical corner | P8: 745cfd1 to the tree, e062d7c after |
| hold at every corner | +0.042 ns after the clock tree; routed: -0.187 ns (slow), -0.123 ns (fast), -0.123 ns (typical), 6 to 15 endpoints | P8 |
| `aclk` 60 MHz, related to `clk` | timed as related clocks, 0.5 ns pin skew as inter-clock uncertainty | constraints, P8 |
| scan shift at 25 MHz, full scan, 8 chains | 5,491 scan flops in 7 `clk` chains and 1 `aclk` chain, shifted through every chain of the routed database; shift-mode hold fails as in the functional mode | `make signoff-checks`, `signoff run`, P8 |
| RF 5.4 ns, resonance 3.7 ns, AXI4-Stream 3.3 ns, AXI4-Lite 8.3 ns | constrained from the mean clock arrival; judged inside the sign-off's slack check | P8 |
| clock gating throughout | 63 clock gates (32 on the register file entries) | synthesis, P8 |
| SRAM clock lead 1.1 ns (slow) and 0.6 ns (fast), `clk` and `aclk` within 0.3 ns | routed, sign-off parasitics: lead 1.871 ns and 0.764 ns, `aclk` minus `clk` -0.248 ns (slow) | `make signoff-checks`, P8 |
| clock trees within the fanout limit of 8 | at most 8 clock pins on a net (`clk`), 7 (`aclk`) | P8 |
| outline 1.4:1 at 53% starting utilization | die 1785.60 x 1292.76 um, core 1745.28 x 1247.40 um (1.399:1), 52.9% at the floorplan | P8 |
| static IR drop 3% per rail (5% in the sign-off) | 0.25% (VDD, 2.96 mV) and 0.20% (VSS, 2.44 mV) at the workload power, fed at the chip's strap crossings | `signoff run`, P8 |
| power at the workload | 50.28 mW at the typical corner over the workload's 89.69 us (clock 19.8, sequential 17.0, combinational 12.5, SRAM 0.99, leakage 0.013 mW) | `signoff run`, P8 |
| update at most 420 cycles, round at most 3,400 | 168 and 1,344 cycles (`FIGURE update_cycles`, `round_cycles`) | bench, P8 |
| about 32,000 placed cells (ceiling 64,000) | 35,852 synthesized (27,606 logic, 5,491 flops); 41,066 placed; 43,676 in the routed block (795,785 um2, 63.2% of the core with the SRAMs) | P8 |
| bit-exact against the model | 9 bench runs pass; mutants 29 of 30 and 19 of 20 caught; 99.9% lines, 99.2% branches | `signoff run`, P8 |
| register file report | 20.2% of the standard-cell area; worst port slack -6.626 ns (read port 3) on the routed block | `runs/register_file.rst`, P8 |
| routing on Metal2 to Metal5, no overflow before detailed route | global route overflow 7,187 (45.4% of the derated capacity, 5.53 m); detailed route stopped after two iterations with 14,737 violations | P8 |
| antenna | 204 nets over the ratio, not repaired | P8 |
| DRC, LVS | DRC fails 11 of its 14 rules (41,161 Metal2, 9,782 Metal3 and 4,175 Metal4 minimum-area errors where the router's patches were lost, 1,697 Metal2 spacing errors, and the rest from the shorts); LVS fails on 626 shorts, its other 10 items pass | `signoff run`, P8 |

Open items (each miss of the sign-off run is also a row of `signoff/pending`):

- The placement does not route. Global route overflows by 7,187, mostly over and above the SRAM
  column, where no vertical layer crosses the macros (run P8); detailed routing left 14,737
  violations after two iterations, and the DRC, LVS, antenna, slack and electrical misses follow
  from that. The logic above the column and in its channels can reach the rest only round the
  column's west end. The next placement needs that strip kept for logic that stays there, or the
  column moved, judged at global route before another detailed route.
- Setup after the clock tree is +0.297 ns and hold +0.042 ns; the routed figures measure the
  broken route, not the logic. The ECO stage is written, but its repair has never run.
- Run P8's route stages were bounded in time: global route stopped after 5
  extra iterations, detailed routing after two, antenna repair and the ECO were off
  (`flow/layout.mk` names each bound).
- Ties: placement shares them eight pins to a tie, but it groups loads along whole rows of 20 um
  bins, so 225 of 573 tie nets are over 100 um long (the longest 1,120 um, 70.6 mm in all).
- The tree's buffers inside the SRAM column are moved to its west edge, into the channel mouths
  that the SRAM buses also need; whether that costs routing has not been measured apart from the
  other changes of run P8.
- Mutants 8 and 102 survive; no port sequence reaches them (reasons in the bench).

The block is flat, so flat timing across a hierarchy does not apply.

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
| `make signoff-checks` | the project's own checks on the final database alone, after a `signoff run` (they read its parasitics) |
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
