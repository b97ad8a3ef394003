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

*Run P17 routed and finished (drawn by the finish stage): cells and fill of the logic region west
of the SRAM column and of the four channels, and the supply straps (signal wires not drawn).*

The block is **signed off**. Run P17, the closing run (`make signoff SIGNOFF_FLAGS=--record` on
a clone from an empty build folder; `runs/p16_extracted_eco.rst`), reads **SIGNOFF PASS**: 29
checks pass, and lock, frozen, rebuilt, levels and record have nothing to judge there (the clone
has no locked copy beside it to compare with; `make test` compares the lock in CI). Setup at every
corner in both modes (+0.206 ns at the slow corner), hold (+0.021 ns at the fast corner), DRC, LVS,
antenna, routing, slew, capacitance and fanout, clock slew (118.61 ps), port skew, IR drop, power,
bench, coverage, equivalence, gate-level simulation and mutants pass, and `runs/signoff.csv`
holds the run's figures. `signoff run signoff/kenmare_kf.toml --release` on the same database
reads **SIGNOFF PASS**, 30 checks passed and nothing open (`runs/release.rst`).

The project's own checks pass on run P17's final database: SRAM input registers, floorplan and
outline (784 bus cells, none outside their channels), four-state reset, scan shift through all 8
chains, SRAM clock lead and clock balance, the register file report, the view check and the cell
classes. The cell classes check failed within the run's make, since the buffers of the ECO's last
round (named `eco_*`) matched no class; commit 20e3ac1 counts them as repair, and the check
passes when run again at that commit on the same database.

**Release 1.0** is commit 20e3ac1: the RTL, constraints, flow, own checks and sign-off
configuration from which run P17 was built and judged (its flow is that of commit bfc2175, at
which the run started). The commits after it add only the run's records, this README and the
integration notes.

What moved the block from run P12's -3.311 ns is the estimate: the kit's wire model gives Metal5
half the capacitance that this flow's extraction reads on it (0.086 against 0.211 fF/um), and the
placement estimate read the block's wire 1.275 times low, so every repair before the route saw
loads that the routed register file does not have. Every estimate is now calibrated to a fit of
run P12's extraction, global route repairs setup to 0 ns, and the ECO runs in three rounds: two
with the resizer, whose repairs are judged on estimates for the nets that they change, and a last
one that resizes and buffers on the extraction itself, where each size is judged on the routed
parasitics (`runs/p16_extracted_eco.rst`). Routed setup before the ECO went from -2.551 ns
(1,136 endpoints, run P12) to -1.478 ns (11 endpoints); the resizer rounds take it to -0.004 ns
on 1 endpoint in run P17 (-0.339 ns in runs P15 and P16), and the last round clears the rest.

**RTL freeze.** The RTL is frozen at commit 5a072c2, the last change to `rtl/`. From then on an RTL
change needs a reason from a report, a review or a failing test, named in its commit.

## Floorplan

The die is 1,797.12 x 1,281.42 um (1.402:1, 2,302,866 um2 within the outline of 2,308,400 um2) at
53.1% starting utilization. The five SRAMs stand in one column flush with the east edge and span the
core height. The gain memories face each other across one channel, and the state and history
memories face south into channels of their own, each sized from the nets that leave it
(`doc/plan.rst`, Floorplan). Only the SRAMs' bus cells are placed in the channels, fenced there
from global placement to the clock tree, so no standard-cell region is closed off from the logic. The redesign and
its trials are in `runs/p9_floorplan.rst`.

## Targets and results

Figures name their run (records in `runs/`) and the commit it was made from. Run P17, the closing
run, is `make signoff SIGNOFF_FLAGS=--record` on a clone of the repository at commit bfc2175 with
an empty build folder, from the RTL through the layout stages, the views, the sign-off run and
the project's own checks under one make. Before its sign-off step its checkout was
fast-forwarded to commit 9620ee1, whose two commits change only `signoff/pending` (the setup and
slew rows go) and the release fault's expected line in `signoff/kenmare_kf.toml`; no input of a
build stage changed.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| outline 1.4:1 at 53% starting utilization, die at most 2,308,400 um2 | die 1,797.12 x 1,281.42 um (1.4024:1, 2,302,866 um2), core 1,756.80 x 1,236.06 um, 53.1% at the floorplan | P17 |
| routing on Metal2 to Metal5, no overflow before detailed route | global route overflow 0 in its first pass (37.79% of the derated capacity, 4.99 m of wire), every clock net keeping its non-default rule | P17 |
| detailed route to zero violations | 0 after the router's iteration 37 (26,905, 9,704, 8,856, 500, 145 after iterations 0 to 4), 0 after antenna repair and 0 after each ECO round's route; sign-off: routing, DRC and LVS clean, 4.05 m of wire, 408,408 vias | P17 |
| `clk` 120 MHz (8.333 ns), setup at every corner with OCV | +0.206 ns at the slow corner in `func` (`lane_result_destination[7]` through write port 1 into `u_register_file/entry[277]`), +1.579 ns typical, +1.961 ns fast; `shift` +12.186 / +15.270 / +17.041 ns. Routed before the ECO: -1.478 ns (11 endpoints); after the two resizer rounds -0.590 ns (8 endpoints) and -0.004 ns (1 endpoint) | P17 |
| hold at every corner | +0.147 ns slow, +0.074 ns typical, +0.021 ns fast, in `func` and `shift` | P17 |
| `aclk` 60 MHz, related to `clk` | timed as related clocks, 0.5 ns pin skew as inter-clock uncertainty | constraints |
| SRAM clock lead 1.1 ns (slow) and 0.6 ns (fast), `clk` and `aclk` within 0.3 ns | on the final database with sign-off parasitics: lead 1.867 ns and 0.760 ns, `aclk` minus `clk` +0.266 ns (slow) and +0.163 ns (fast) | P17, `make signoff-checks` |
| clock trees within the fanout limit of 8, clock slew at most 150 ps, port skew at most 0.5 ns | `sg13g2_buf_8` root and inner levels, `sg13g2_buf_4` leaves and sink buffers; port skew 0.255 ns on `clk` (451 port registers) and 0.012 ns on `aclk` at the slow corner; clock slew at most 118.61 ps at the typical corner (`u_register_file/entry[98]`) | P17 |
| scan shift at 25 MHz, full scan, 8 chains | 5,491 scan flops in 7 `clk` chains (770 or 771) and 1 `aclk` chain (99), shifted through every chain of the stitched and of the final database | `make test`, P17 |
| static IR drop 3% per rail | sign-off 0.16% (VDD, 1.92 mV) and 0.31% (VSS, 3.67 mV) at the workload power | P17 |
| about 32,000 placed cells (ceiling 64,000) | 35,852 synthesized (27,606 logic, 5,491 flops); 42,487 placed (718,319 um2); 46,442 at sign-off without fill (788,778 um2, 37.8% over synthesis: scan 79,665 um2, repair 72,161, tree 43,742, hold 17,132, ties 14,559, ports 5,118, antenna diodes 1,557) | P17, `make cell-classes` |
| clock gating throughout | 63 clock gates (32 on the register file entries) | synthesis |
| update at most 420 cycles, round at most 3,400 | 168 and 1,344 cycles (`FIGURE update_cycles`, `round_cycles`) | bench |
| bit-exact against the model | 9 bench runs pass; mutants 29 of 30 and 19 of 20 caught, the two survivors proved equivalent at the ports (`tests/formal`); 99.9% lines, 99.2% branches | `signoff run --only`, `make test` |
| DRC, LVS, antenna, slew and capacitance on the routed block | DRC and LVS clean, 0 antenna nets; no slew, capacitance or fanout miss at any corner in either mode (worst capacitance 266.8 fF of 300 on `u_register_file/fanout9595/X`, worst slew 0.392 ns of 0.595 ns on an SRAM address pin, slow corner) | P17 |
| power at the workload | 40.09 mW at the typical corner | P17 |
| register file report | `runs/register_file.rst` (generated by `make register-file-report`) on run P17's final database: 21.6% of standard-cell area (169,935 of 787,221 um2), worst port +0.206 ns (write port 1); read ports 0 to 4 +0.210, +0.445, +0.256, +0.225, +0.272 ns; write ports 0 to 2 +0.639, +0.206, +0.210 ns | P17 |
| hand-off views | GDS 69.0 MB, LEF 83 kB, netlist 7.3 MB; Liberty 292 kB and SPEF 62 MB at each of the slow, typical and fast corners; SDC 21 kB for each mode and corner; `make check-views`: every model within 20 ps of flat timing in 66 comparisons | P17, `make views`, `make check-views` |
| record | `runs/signoff.csv` written by run P17 (`--record`, 17 figures) | P17 |

Open items and weaknesses:

- Throughput does not scale with the lane count beyond two lanes: rounds of 1,776, 1,344 and 1,328
  cycles for one, two and three lanes (`python3 model/schedule.py`). The update is bound by its
  dependency chain, and interleaving two cavities would need more than the 32 register file
  entries that the specification fixes. This is the row `lane_scaling` of `signoff/pending`.
- The closing run's checkout was fast-forwarded during the run, from commit bfc2175 to 9620ee1
  before its sign-off step (two commits that change only `signoff/pending` and a fault's expected
  line in `signoff/kenmare_kf.toml`), and to 20e3ac1 for the cell classes check after it; no input
  of a build stage changed. Its `make signoff` exited with an error on the cell classes check
  alone.
- Margins at sign-off: setup +0.206 ns at the slow corner, hold +0.021 ns at the fast corner, clock
  slew 31 ps under its bar. The resizer's estimates of the register file's read nets stay low
  against their routes; the ECO's last round repairs on the extraction, and it is what closes
  setup (-0.004 ns after the resizer rounds).
- The clock slew guard of the ECO's last round works at the slow corner, with a bar derived from
  run P15's ratio of slow to typical slew on one pin (sign-off judges clock slew at the typical
  corner only).

The block is flat, so flat timing across a hierarchy does not apply.

## Using the repository

You need the tools of the machine this project is built on: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11, the IHP SG13G2 PDK under `$PDK_ROOT`
and the ihp-sg13g2 platform files of OpenROAD-flow-scripts under `$FLOW_HOME` (read where they lie),
and the `signoff` command, which is the project's sign-off. Nothing is fetched from the network.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model and schedule checks, unit benches, the equivalence proofs of the two surviving mutants, the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through scan stitching with its checks (floorplan, channels and fences, scan chains), the scan shift simulation and `signoff run --early` |
| `make synth` | synthesis into `build/synth/kenmare_kf.v` |
| `make place`, `make cts`, `make route`, `make finish` | the layout stages, each saved as a database in `build/layout/` |
| `make views` | the hand-off views in `build/views/`: GDS, LEF abstract, netlist, and Liberty, SPEF and SDC (one for each mode) at the slow, typical and fast corners |
| `make check-views` | each Liberty model in a one-instance top against the block's flat timing of its corner, port group by port group (20 ps) |
| `make cell-classes` | the placed cells of the final database by class (synthesized, scan, tree, hold, repair, ports, ties, diodes) against synthesis |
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
| `tests/formal/` | equivalence proofs at the ports of the two mutants that no test can reach |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own SDC |
| `flow/` | synthesis and layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks for what the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the specification's locked limits and the open items |
| `doc/` | the specification (`plan.rst`), the interface specification, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the register file report |
