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

*Run P15 routed and finished (drawn by the finish stage): cells and fill of the logic region west
of the SRAM column and of the four channels, and the supply straps (signal wires not drawn).*

The block is **not signed off**: two limits stay open in the closing run, setup by 0.338 ns on one
endpoint and slew on four pins, each listed in `signoff/pending`.
Run P15 (`make signoff SIGNOFF_FLAGS=--record` on a clone, finished at commit b01cc1e; `runs/p14_calibrated_estimates.rst`)
misses setup at the slow corner in `func` by 0.338 ns on 1 of 11,580 endpoints (a register file
read into a lane) and the slew limit on 4 pins of the register file's read multiplexers (2.879 ns
against 2.507 ns); the floorplan check of the project fails on two placement buffers 1.76 um
outside their channel. Its full sign-off run read SIGNOFF FAIL only because `signoff/pending` still
held a clock slew row under which nothing failed; with the row taken out, `signoff run --only
clocks,electrical,slack` on the same database reads clocks PASS and slack and electrical open. Routing, DRC, LVS, antenna, hold at every corner in both modes, clock slew (148.85 ps), port
skew, capacitance, IR drop, power, bench, coverage, equivalence, gate-level simulation and mutants
pass, and `runs/signoff.csv` holds the run's figures.

What moved the block from run P12's -3.311 ns is the estimate: the kit's wire model gives Metal5
half the capacitance that this flow's extraction reads on it (0.086 against 0.211 fF/um), and the
placement estimate read the block's wire 1.275 times low, so every repair before the route saw
loads that the routed register file does not have. Every estimate is now calibrated to a fit of
run P12's extraction, global route repairs setup to 0 ns, and the ECO sizes its repairs with
margin and keeps the buffers it finds. Routed setup before the ECO went from -2.551 ns (1,136
endpoints) to -1.478 ns (11 endpoints); the clock tree's far pins get sink buffers, which took
the clock slew misses from 9 pins (237.71 ps, run P12) to none (148.85 ps, run P15).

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

Figures name their run (records in `runs/`) and the commit it was made from. Run P15 is
`make signoff SIGNOFF_FLAGS=--record` on a clone of the repository, with the stages up to the
detailed route taken from run P14 (commit 6daf527; their content stamps matched), the two ECO
rounds run at commit c65f07e and the finish stage, the views, the sign-off run and the own checks
at commit b01cc1e (`signoff/pending` was updated during the sign-off run, at 0f39f19). Run P14
(`make signoff` on its own clone, commits 6daf527 to 5b89818) is the run before it.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| outline 1.4:1 at 53% starting utilization, die at most 2,308,400 um2 | die 1,797.12 x 1,281.42 um (1.4024:1, 2,302,866 um2), core 1,756.80 x 1,236.06 um, 53.1% at the floorplan | P9 to P15 |
| routing on Metal2 to Metal5, no overflow before detailed route | global route overflow 0 in its first pass (37.79% of the derated capacity, 4.99 m of wire), every clock net keeping its non-default rule | P14, 6daf527 |
| detailed route to zero violations | 0 after the router's iteration 37 (26,905, 9,704, 8,856, 500, 145 after iterations 0 to 4), 0 after antenna repair and 0 after each ECO round's route; sign-off: routing, DRC and LVS clean, 4.05 m of wire, 408,350 vias | P14, P15 |
| `clk` 120 MHz (8.333 ns), setup at every corner with OCV | **fails** by 0.338 ns at the slow corner in `func` (1 of 11,580 endpoints, `read_select[53]` through read port 1 into `u_lane[0].operand_b[20]`); +1.579 ns typical, +1.961 ns fast; `shift` +12.216 / +15.287 / +17.050 ns. Routed before the ECO: -1.478 ns (11 endpoints, P14) | P15 |
| hold at every corner | +0.145 ns slow, +0.073 ns typical, +0.021 ns fast, in `func` and `shift` | P15 |
| `aclk` 60 MHz, related to `clk` | timed as related clocks, 0.5 ns pin skew as inter-clock uncertainty | constraints |
| SRAM clock lead 1.1 ns (slow) and 0.6 ns (fast), `clk` and `aclk` within 0.3 ns | on the final database with sign-off parasitics: lead 1.883 ns and 0.765 ns, `aclk` minus `clk` +0.268 ns (slow) and +0.163 ns (fast) | P15, `make signoff-checks` |
| clock trees within the fanout limit of 8, clock slew at most 150 ps, port skew at most 0.5 ns | `sg13g2_buf_8` root and inner levels, `sg13g2_buf_4` leaves and sink buffers; port skew 0.254 ns on `clk` (451 port registers) and 0.012 ns on `aclk` at the slow corner; clock slew at most 148.85 ps at the typical corner (`u_register_file/entry[272]`) | P15 |
| scan shift at 25 MHz, full scan, 8 chains | 5,491 scan flops in 7 `clk` chains (770 or 771) and 1 `aclk` chain (99), shifted through every chain of the stitched and of the final database | `make test`, P15 |
| static IR drop 3% per rail | sign-off 0.16% (VDD) and 0.30% (VSS) at the workload power | P15 |
| about 32,000 placed cells (ceiling 64,000) | 35,852 synthesized (27,606 logic, 5,491 flops); 42,487 placed (718,319 um2, P14); 46,437 at sign-off without fill (788,587 um2, 37.7% over synthesis: scan 79,665 um2, repair 71,965, tree 43,720, hold 17,115, ties 14,559, ports 5,118, antenna diodes 1,589) | P14, P15, `make cell-classes` |
| clock gating throughout | 63 clock gates (32 on the register file entries) | synthesis |
| update at most 420 cycles, round at most 3,400 | 168 and 1,344 cycles (`FIGURE update_cycles`, `round_cycles`) | bench |
| bit-exact against the model | 9 bench runs pass; mutants 29 of 30 and 19 of 20 caught, the two survivors proved equivalent at the ports (`tests/formal`); 99.9% lines, 99.2% branches | `signoff run --only`, `make test` |
| DRC, LVS, antenna, slew and capacitance on the routed block | DRC and LVS clean, 0 antenna nets, capacitance within its limit; **slew fails** on 4 pins at the slow corner, up to 2.879 ns against 2.507 ns (`u_register_file/_09047_/A_N`, read multiplexer nets) | P15 |
| power at the workload | 40.10 mW at the typical corner | P15 |
| register file report | `runs/register_file.rst` (generated by `make register-file-report`) on run P15's final database: 21.6% of standard-cell area, worst port -0.339 ns (read port 1), all others +0.048 to +0.551 ns | P15 |
| record | `runs/signoff.csv` written by run P15 (`--record`, 17 figures) | P15 |

Open items (each miss of the sign-off run is also a row of `signoff/pending`):

- Setup at the slow corner in `func` (-0.338 ns, 1 endpoint) and the slew limit (4 pins, up to
  2.879 ns): the register file's read-select and read-multiplexer nets come out longer once routed
  than any estimate of them, so each ECO round gains on its estimates what its route takes back
  (run P14: +0.053 ns estimated, -1.406 ns routed after the first round). A third ECO round on
  run P15 crashed in the resizer (signal 11 in `repair_timing`) and was taken out.
- Clock slew passes with 1.15 ps to spare (148.85 ps on `u_register_file/entry[272]`, an entry
  clock leaf with about 1.2 mm of wire, 146 um from its driver and so under the sink buffers'
  reach); run P14 read 151.62 ps on the same pin.
- The floorplan check fails on two repair buffers of the placement stage (`wire9165`,
  `wire9166`, runs P14 and P15) 1.76 um west of the SRAM column; the clamp of commit 6daf527 acts only on
  the repairs at global route and in the ECO.
- The release run (`signoff run --release`) and release 1.0 wait for a run that passes.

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
