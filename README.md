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

*Run P11 placed (the placement of run P10 too, drawn by the placement stage): the logic region
west of the SRAM column, which reaches its corners at a density of 0.63, the four channels with
their bus cells, and the TopMetal1 supply straps (wires not drawn).*

The block is **not signed off**, and no run on the redesigned floorplan has reached its sign-off
run. The floorplan routes globally without overflow, and the detailed router converges on it, but
slowly: run P9 fell from 36,497 violations to 1,916 in six iterations of about 22 minutes each,
most of them on Metal2 in the register file's band, and was stopped there. Run P10 gave the
router more Metal2 (placement density 0.63, Metal2 at 0.5) and left 1,008 violations after five
iterations in 79 minutes, where run P9 had 2,685 after 140; it was stopped there too. Run P11 adds
smaller clock buffers, which take 5% off the cell area and let setup pass after the clock tree.
Run P11 (commit ab72e41) routed in detail for twelve iterations: 30,687 violations after the
first, 907 after the fifth, then 624, 557, 445, 412, 412, 327 and 312, the last iterations taking
35 to 56 minutes each on one or two threads; it was stopped in iteration 12
(`runs/p11_route.rst`). After the router's fourth iteration 92% of what is left is on register file
nets, and 81% in eight 100 um squares of the register file's band. Every figure in the table
names its run and commit; the sign-off misses of the last full sign-off run (P8, old floorplan)
stand in `signoff/pending`.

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

Figures name their run (records in `runs/`) and the commit it was made from. Runs P9 to P11 are
`make signoff` in a clean clone on the redesigned floorplan; P11 (commit ab72e41) is the latest, and
its placement is the same as P10's (same settings up to the placement, same results). Sign-off figures
(slack on the routed block, DRC, LVS, antenna, clocks, power) are still those of run P8, on the old
floorplan, because no run on the new floorplan has finished its detailed route (see the open items).

| Target (specification) | Measured | Run, commit |
|---|---|---|
| outline 1.4:1 at 53% starting utilization, die at most 2,308,400 um2 | die 1,797.12 x 1,281.42 um (1.4024:1, 2,302,866 um2), core 1,756.80 x 1,236.06 um, 53.1% at the floorplan | P9 to P11 |
| routing on Metal2 to Metal5, no overflow before detailed route | global route overflow 0 (38.4% of the derated capacity, 5.07 m of wire), and none after the repairs and the antenna repair (234 diodes, 137 jumpers) | P11, ab72e41 |
| detailed route to zero violations | not reached: run P9 1,916 violations after six iterations, run P10 1,008 after five, run P11 312 after twelve (each stopped; 92% of run P11's on register file nets after four) | P9, P10, P11 |
| `clk` 120 MHz (8.333 ns), setup at the slow corner with OCV | +0.284 ns placed, +0.281 ns after the clock tree (placement parasitics); -1.714 ns at global route before repair and -0.988 ns after the repairs and the antenna repair (global route estimates); the ECO on extracted parasitics has not run on the new floorplan | P11, ab72e41 |
| hold at every corner | +0.015 ns after the clock tree; -0.088 ns (fast, 21 endpoints) at global route, left to the ECO stage | P11 |
| `aclk` 60 MHz, related to `clk` | timed as related clocks, 0.5 ns pin skew as inter-clock uncertainty | constraints |
| SRAM clock lead 1.1 ns (slow) and 0.6 ns (fast), `clk` and `aclk` within 0.3 ns | after the tree: lead 1.830 ns and 0.748 ns, `aclk` minus `clk` -0.009 ns (slow) and -0.041 ns (fast) | P11, `flow/cts.tcl` |
| clock trees within the fanout limit of 8 | `sg13g2_buf_8` root and inner levels, `sg13g2_buf_4` leaves of at most 8 flops: 40,770 um2 of tree (83,221 um2 of `sg13g2_buf_16` in run P10); clock-pin slew at most 62 ps with placement parasitics (a probe, not the sign-off figure) | P11 |
| scan shift at 25 MHz, full scan, 8 chains | 5,491 scan flops in 7 `clk` chains (770 or 771) and 1 `aclk` chain (99), shifted through every chain of the stitched database | `make test`, P11 |
| static IR drop 3% per rail | placement estimate 0.39% (VDD) and 0.15% (VSS) at the fast corner and 20% toggle; sign-off 0.25% and 0.20% at the workload power on the old floorplan | P11 placement; P8 sign-off |
| about 32,000 placed cells (ceiling 64,000) | 35,852 synthesized (27,606 logic, 5,491 flops); 42,234 placed (710,840 um2, 59.4% with the SRAMs); 45,426 at global route (767,243 um2, 34.0% over synthesis: scan 79,601 um2, tree 40,770, repair 58,767, hold 13,425, ties 14,675) | P11 |
| clock gating throughout | 63 clock gates (32 on the register file entries) | synthesis |
| update at most 420 cycles, round at most 3,400 | 168 and 1,344 cycles (`FIGURE update_cycles`, `round_cycles`) | bench |
| bit-exact against the model | 9 bench runs pass; mutants 29 of 30 and 19 of 20 caught, the two survivors proved equivalent at the ports (`tests/formal`); 99.9% lines, 99.2% branches | `signoff run --only`, `make test` |
| setup, hold, DRC, LVS, antenna, slew, clock slew and port skew on the routed block | last measured on the old floorplan (run P8): setup -6.626 ns, hold -0.187 ns, 11 of 14 DRC rules, 626 LVS shorts, 204 antenna nets; not yet measured on the new floorplan | P8 |
| power at the workload | 50.28 mW at the typical corner on the old floorplan | P8 |
| register file report | 20.2% of the standard-cell area; worst port slack -6.626 ns on run P8's routed block; to be regenerated on the closing run's | P8 |

Open items (each miss of the sign-off run is also a row of `signoff/pending`):

- No run on the new floorplan has finished its detailed route, so its ECO, finish, views, sign-off
  run and own checks have not run there; the sign-off misses of run P8 stand in `signoff/pending`
  until a closing run measures them. The register file report, the integration notes' figures,
  `runs/signoff.csv` (`signoff run --record`), the view sizes, the release run
  (`signoff run --release`) and release 1.0 follow from that run.
- Detailed routing is the bottleneck. Run P11's router needs 80 minutes to reach about 2,000
  violations and then 10 to 56 minutes an iteration on one or two threads; it stood at 312 after
  twelve iterations. Its tail is the register file's band (x 200 to 700 um, y 900 to 1,200 um):
  after the fourth iteration 92% of the violations are on register file nets, 81% in eight
  100 um squares (`runs/p11_route.rst`). The band holds the 32-entry, five-read-port register
  file's AND-OR read logic at 53 to 64% of its area after placement. Padding (one or two sites)
  acts only in legalization, and the placer's routability mode found no room at a density of
  0.63. Not yet tried: a region of lower density for the register file, spreading its cells
  after global placement, or more Metal2 and Metal3 in the band.
- The ECO stage was corrected on run P8's routed database (it stopped on EST-0104, and its legalizer
  moved 19,300 cells), and now routes again after a stop on a pin without an access point
  (DRT-1231), tried against a stand-in router only; it has not yet run to its end on any database.
- Port skew (run P8: 0.697 ns on `u_history.transport[127]` against 0.5 ns) has no fix in the flow.
  A probe with global route parasitics put run P10's port registers within -0.22 to +0.47 ns of the
  mean (the state memory's capture registers latest); the sign-off figure waits for a routed block.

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
