# kenmare-kf

kenmare-kf is the cavity-field Kalman estimator and drive optimizer of an eight-cavity LLRF
controller. For each cavity in turn it runs one update of a six-state extended Kalman filter (field
I/Q, beam loading I/Q, detuning, half-bandwidth), applies probe I and probe Q as two sequential scalar
corrections, and multiplies the estimate by linear-quadratic gains looked up by half-bandwidth to form
the drive correction. Arithmetic is IEEE binary32 on two multiply-add lanes, a reciprocal unit and a
32-entry register file, stepped by a generated schedule, and every result is bit-exact against the
Python model. The block `kenmare_kf` is a flat hard block on IHP SG13G2 at 120 MHz with five kit
SRAMs. Release 2.0 adds a 130 MHz speed grade (`kenmare_kf_130`) of the same block, and one
layout is signed off at both frequencies. Release 2.1 takes power back by clock gating and adds
spare cells for a metal-only ECO, in the same slot. Release 2.2 mends two control faults in the
same slot: no AXI4-Lite handshake completes after the `clk` logic has entered reset, and a clear
of `CONTROL.run` that is undone within a slot still stops the estimator at the slot's end. Release
2.3, at the head, mends the round count in the same slot: a round whose eighth slot saw `run` set
again is not counted, also when `run` is cleared once more before that slot ends.

![layout](runs/layout_2_3.png)

*Release 2.3, run R8 (`make layout-picture`): standard cells shaded by unit, the 640 spare cells
marked in magenta, the five SRAMs with their channels and the pin groups on the die edge. Supply
straps and wires are not drawn. Release 2.2's picture is `runs/layout_2_2.png` (run R7), release
2.1's `runs/layout_2_1.png` (run R4), release 2.0's `runs/layout_2_0.png` (run R2), release 1.1's
`runs/layout_1_1.png` and release 1.0's `runs/layout.png` (run P19).*

**Signed off: release 2.3** (commit 421f185, tag v2.3), at 130 MHz as `kenmare_kf_130` and at
120 MHz as `kenmare_kf`, on one final database (`runs/r8_release_2_3.rst`). Run R8 is `make
signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 421f185, with the locked files beside it
and an empty build folder. It read **SIGNOFF PASS** for `kenmare_kf_130` and for `kenmare_kf`, 30
checks passed each, goals included: power 34.69 mW at 130 MHz and 32.02 mW at 120 MHz (goals 48.1
and 44.4), 828,466 um2 of cells (goal 832,073), setup +0.201 ns at 130 MHz and hold +0.051 ns at
the fast corner (goals +0.10 and +0.02). Every own check passed and the make ended with status 0
after 120 minutes, on a machine that ran the tests and a CI run beside it. `signoff run
--release` on run R8's database read SIGNOFF PASS for both configurations, 31 checks each, with
both planted faults caught (`runs/release_2_3.rst`). The commits after 421f185 hold the control
bench's new test, the formal gain miter's compare of the new flop, the records, the documents
and the release's file names in the Makefile; none changes the RTL or the flow.

Release 2.2 (commit f12ec7e, tag v2.2) was signed off by run R7 (`runs/r7_release_2_2.rst`), which
make restarted from the first ECO round on the databases of run R6, and by its `--release` runs
(`runs/release_2_2.rst`). Run R8 is the first run of its flow from an empty build folder.

Release 2.1 (commit 40532a8, tag v2.1) was signed off by run R4 (`runs/r4_release_2_1.rst`), whose
make ended with status 2 on a fault of `make cell-classes` itself (fixed at 8739c18), and by its
`--release` runs (`runs/release_2_1.rst`). Run R5, the same command on a clean clone of 3bc2cce
from an empty build folder, ended with status 0 after 184 minutes on a shared machine, with
SIGNOFF PASS at both grades and every flow line and slack as run R4's.

Release 2.0 (commit 8c78ad2, tag v2.0) was signed off by run R2 (`runs/r2_release_2_0.rst`) and
its `--release` runs (`runs/release_2_0.rst`), releases 1.0 (commit 20e3ac1, tag v1.0) and 1.1
(commit 98aa9e3, tag v1.1) by run P19 (`runs/p19_release_1_1.rst`) and their `--release` runs
(`runs/release.rst`, `runs/release_1_1.rst`). Each is built from its own commit with the locked
files of its release, and none is rebuilt at the head.

Release 2.0 is the 130 MHz grade of release 1.1's block: the outline, pins, memories, function and
cycle-level behaviour are release 1.1's (`doc/plan.rst`, Speed grade 130 MHz). How it got there:

- Release 1.1 is folded into the RTL, model, testbench and vectors, and the tree equals the locked
  testbench and vectors. The functional ECO stage of release 1.1 and its scripts are removed; they
  stay usable at commit 98aa9e3.
- Run G1 timed release 1.1's final database at 130 MHz and sorted its 441 failing endpoints by
  class (`runs/g1_grade_paths.rst`). The plan's changes for each class were reviewed once
  (`doc/design_review.rst`, Speed grade 130 MHz review) and are in the RTL: pre-decoded write
  selects, copies of the read, load and source selects within the fanout limit, a second schedule
  ROM on its own step counter, and the drive converter's overflow from the operand bits. In run R2
  no class fails at 130 MHz; the worst is the lanes at +0.153 ns (`runs/r2_release_2_0.rst`).
- The grade was judged at placement, clock tree and global route in trials T1 to T5, and trial T4
  was routed and checked (`runs/t_grade_trials.rst`). Its checks led to the clock tree's wider
  margins on the fast SRAM lead and the `clk` to `aclk` balance, which run R2 carries.

## Release 2.3

Release 2.3 is release 2.2 with the round count mended, in the same slot: outline, pins, pin order,
memories, registers and the cycle timing of normal operation are release 2.2's.

- `ROUND_COUNT` holds the completed rounds since `run` was set. A round whose eighth slot ends
  after `run` was set again within that slot is not counted, also when `run` is cleared once more
  before the slot ends (interface specification, Where requests meet). The sequencer keeps a set
  of `run` after a clear until the slot ends (`restart_pending`), beside the pending clear that
  release 2.2 added.
- What release 2.2 did instead, and the run that closed it, are in the message of commit 421f185
  and in `runs/r8_release_2_3.rst`.
- `make test-control` builds its bench for one, two and three lanes and adds `count_restart`:
  in the eighth slot it clears `run`, sets it and clears it again at seven placements, and needs
  the stop and `ROUND_COUNT` 0. Its six runs fail on release 2.2's RTL, every case reading 1, and
  all ten runs of the bench pass at the head. The locked bench, coverage and mutants pass (28 of 30
  and 18 of 20, the same survivors 9, 11, 102 and 104), and `make test-equivalence` finds no
  difference from release 2.0's RTL at the ports.
- The block was laid out again from the RTL (run R8): the new flop needs a scan cell, a reset and
  a clock, and the flow has no metal-only ECO stage, so the spares are still unused. Setup at
  130 MHz came out at +0.201 ns without the ECO's lane clock skew, which found no chain to delay.

## Release 2.2

Release 2.2 is release 2.1 with two control faults mended, in the same slot: outline, pins, pin
order, memories, registers and the cycle timing of normal operation are release 2.1's. What
changed at the ports is in the interface specification (sections Clocks and resets, Operation and
Resets).

- No AXI4-Lite handshake completes after the `clk` logic has entered reset. The `clk` reset
  synchronizer has four stages, so the `clk` logic enters reset at the fourth `clk` edge after
  `rst_n` falls and leaves it at the fourth after it rises, and its second stage warns the front
  end, which starts no transfer from one cycle before the reset until the `clk` side is out of it.
  The `aclk` synchronizer keeps three.
- A clear of `CONTROL.run` is kept until the slot ends, also when `run` is set again within the
  slot. The estimator then stops at the slot's end and starts a new round at cavity 0 two cycles
  after the slot's last cycle, and the unfinished round is not counted.
- What release 2.1 did instead, and the runs that found and closed it, are in the commits of
  8db950d and f12ec7e and in `runs/r7_release_2_2.rst`.
- `make test-control` (`tests/control`) sweeps the fall of `rst_n` over back-to-back transfers and
  clears and sets `run` within slots. Those four runs fail on release 2.1's RTL and pass at the
  head. The locked bench, coverage and mutants pass (28 of 30 and 18 of 20, survivors 9,
  11, 102 and 104: `tests/formal/run` proves the first three change no output, and the control
  bench catches 104). `make test-equivalence` runs the locked bench against release 2.0's RTL with
  release 2.0's `rst_n` delayed by one `clk` cycle, with no difference at the ports.
- The new placement left lane 0's multiplier short at 130 MHz (run R6, -0.024 ns). The ECO's last
  round now puts a delay cell in place of the first buffer of a lane register chain whose registers
  miss its margin on the extraction, where the paths from those registers have time to spare; in
  run R7 it swapped seven chains of lane 0's product registers (`runs/r7_release_2_2.rst`).

## Release 2.1

Release 2.1 is release 2.0 with less power at both grades and spare cells in the base layers,
in the same slot: outline, pins, pin order, memories, function and port-visible cycles
(`doc/plan.rst`, Power recovery and spare cells). Its goals are in both sign-off configurations
beside the locked limits, and run R4 met them all (table below).

- Run R2's power by unit and class (`runs/r2_power.rst`) showed 20.3 of 47.7 mW at 120 MHz drawn
  by the 3,543 flops clocked in every cycle, and 14.0 mW by the clock network.
- The RTL gates 41 more register groups with registered enables: SRAM capture and read data, lane
  stages, read selects and addresses, configuration registers, host staging, counters and the
  reciprocal (104 gates, 6,303 flops). The locked bench, coverage and mutants pass (26 of 30 and
  19 of 20, survivors 8, 10, 14, 19 and 101; `tests/formal/run` proves 8, 10, 19 and 101 change no
  output), and `make test-equivalence` runs the locked bench against release 2.0's RTL beside it
  with no difference at the ports in 610,994 `clk` cycles.
- The flow builds the scan-enable and reset trees (1,237 buffers against the resizer's 1,485),
  places 64 spare groups of 10 cells (640 cells, 8,941 um2) after global placement, stitched into
  the chains (`make check-spares`), and orders each chain from flop to nearest flop with a 40 um
  penalty on a hop between clock groups, which took the hold cells from 739 to 454 at the clock
  tree (trials S6 and S7, `runs/s_power_trials.rst`).
- Power at sign-off fell by 32.9% at both grades: at 120 MHz the clock network from 13.97 to
  10.34 mW, the flops from 21.33 to 12.71 mW and the logic from 11.45 to 8.00 mW
  (`runs/r4_release_2_1.rst`, Power before and after).
- The review of the plan (`doc/design_review.rst`, Release 2.1 power recovery review) found
  cases P1 to P17.
- Run R3, the same closing command on the flow of trial S6, was stopped in its detailed route when
  run R4 showed 4,763 um2 less at global route; run R2 had added 5,802 um2 after global route,
  which would have taken R3 over the area goal.

**RTL changes.** Release 1.0's RTL was frozen at commit 5a072c2. Every RTL change since names its
reason in its commit: the release 1.1 change request, then run G1 and the grade's review cases,
then release 2.2's two control faults and release 2.3's round count.

## Floorplan

The die is 1,797.12 x 1,281.42 um (1.402:1, 2,302,866 um2 within the outline of 2,308,400 um2) at
53.1% starting utilization. The five SRAMs stand in one column flush with the east edge and span the
core height. The gain memories face each other across one channel, and the state and history
memories face south into channels of their own, each sized from the nets that leave it
(`doc/plan.rst`, Floorplan). Only the SRAMs' bus cells are placed in the channels, fenced there
from global placement to the clock tree, so no standard-cell region is closed off from the logic. The redesign and
its trials are in `runs/p9_floorplan.rst`.

## Targets and results

The figures of releases 1.0 and 1.1 are run P19's (`make signoff SIGNOFF_FLAGS=--record` on a clean
clone at commit 98aa9e3 from an empty build folder; `runs/p19_release_1_1.rst`). Release 1.0's
equal those of run P17, its first closing run (`runs/p16_extracted_eco.rst`), and release 1.1's
those of run E1, the ECO's trial. Release 2.0's are run R2's at commit 8c78ad2
(`runs/r2_release_2_0.rst`), release 2.1's run R4's at commit 40532a8
(`runs/r4_release_2_1.rst`), release 2.2's run R7's at commit f12ec7e
(`runs/r7_release_2_2.rst`) and release 2.3's run R8's at commit 421f185
(`runs/r8_release_2_3.rst`), each one database signed off at both grades. Records are in `runs/`.

| Target (specification) | Release 1.0 (run P19) | Release 1.1 (run P19) | Release 2.0 at 120 MHz (run R2) | Release 2.0 at 130 MHz (run R2) | Release 2.1 at 120 MHz (run R4) | Release 2.1 at 130 MHz (run R4) | Release 2.2 at 120 MHz (run R7) | Release 2.2 at 130 MHz (run R7) | Release 2.3 at 120 MHz (run R8) | Release 2.3 at 130 MHz (run R8) |
|---|---|---|---|---| ---| ---| --- | --- | --- | --- |
| outline 1.4:1 at 53% starting utilization, die at most 2,308,400 um2 | die 1,797.12 x 1,281.42 um (1.4024:1, 2,302,866 um2), core 1,756.80 x 1,236.06 um | unchanged (frozen pins, pin order and outline pass) | release 1.0's die and core (`CORE_SIZE`); 54.0% starting utilization as `make check-floorplan` counts it (54.7% as the floorplan stage counts it, with the synthesis buffers) | same database | release 1.0's die and core; 54.9% utilization as the floorplan stage counts it | same database | release 1.0's die and core; 54.9% utilization as the floorplan stage counts it | same database | release 1.0's die and core; 54.8% utilization as the floorplan stage counts it | same database |
| routing on Metal2 to Metal5, no overflow before detailed route | global route overflow 0 (37.79%, 4.99 m); the ECO rounds' touched nets overflowed on 2 tiles in round 4_2_eco, routed clean | the patch's 382 touched nets routed with no overflow | global route overflow 0 (36.97%, 4.95 m); no overflow on the touched nets of the ECO rounds | same database | global route overflow 0 (37.83%, 5.02 m); no overflow on the touched nets of the ECO rounds | same database | global route overflow 0 (37.12%, 4.95 m); no overflow on the touched nets of the ECO rounds | same database | global route overflow 0 (38.03%, 5.05 m); the first ECO round's touched nets overflowed on 1 tile, routed clean | same database |
| detailed route to zero violations | 0 after iteration 42 (run P17's record gives 37) and after each ECO round; 4.05 m of wire, 408,408 vias at sign-off | 0 after the patch's route and antenna round; 4.08 m of wire at sign-off | 0 after iteration 4 and after each ECO round; 3.93 m of wire, 407,803 vias at sign-off | same database | 0 after the ninth iteration and after each ECO round; 4.03 m of wire, 410,982 vias at sign-off | same database | 0 after the 13th iteration and after each ECO round; 3.96 m of wire, 410,751 vias at sign-off | same database | 0 after the tenth iteration and after each ECO round; 4.06 m of wire, 411,796 vias at sign-off | same database |
| `clk` 120 MHz (8.333 ns), setup at every corner with OCV | `func` +0.206 / +1.579 / +1.961 ns (slow / typical / fast), `shift` +12.186 / +15.270 / +17.041 ns; worst path into `u_register_file/entry[277]` | `func` +0.057 / +1.578 / +1.960 ns, `shift` +12.120 / +15.232 / +17.020 ns; worst path `u_sample_port.operand_value[24]` into the new `drive_hold_saturated_i` | `func` +0.602 / +1.553 / +1.945 ns, `shift` +12.534 / +15.509 / +17.119 ns | at 7.692 ns: `func` +0.153 / +1.312 / +1.704 ns, `shift` +12.534 / +15.509 / +17.119 ns; worst path in lane 1's multiplier | `func` +0.727 / +1.495 / +1.907 ns, `shift` +13.815 / +16.197 / +17.444 ns | at 7.692 ns: `func` +0.185 / +1.254 / +1.666 ns, `shift` +13.815 / +16.197 / +17.444 ns; worst path into `u_history.sram_address[7]` | `func` +0.774 / +1.511 / +1.918 ns, `shift` +12.987 / +15.761 / +17.342 ns | at 7.692 ns: `func` +0.133 / +1.270 / +1.677 ns, `shift` +12.987 / +15.761 / +17.342 ns; worst path into `u_lane[0].product[26]`, whose clock the ECO delays | `func` +0.825 / +1.586 / +1.961 ns, `shift` +13.549 / +16.053 / +17.482 ns | at 7.692 ns: `func` +0.201 / +1.345 / +1.720 ns, `shift` +13.549 / +16.053 / +17.482 ns; worst path from the register file's read port 4 into `u_lane[0].operand_c[6]` |
| hold at every corner | +0.147 / +0.074 / +0.021 ns in `func` and `shift` | +0.117 / +0.058 / +0.012 ns in `func` and `shift` | +0.189 / +0.114 / +0.027 ns in `func` and `shift` | same | +0.200 / +0.108 / +0.050 ns in `func` and `shift`; output hold +0.037 ns (fast) | same | +0.186 / +0.104 / +0.051 ns in `func` and `shift`; output hold +0.069 ns (fast) | same | +0.206 / +0.106 / +0.051 ns in `func` and `shift`; output hold +0.091 ns (fast) | same |
| SRAM clock lead 1.1 ns (slow) and 0.6 ns (fast), `clk` and `aclk` within 0.3 ns | lead 1.867 / 0.760 ns, `aclk` minus `clk` +0.266 / +0.163 ns | lead 1.882 / 0.765 ns, `aclk` minus `clk` +0.254 / +0.159 ns | lead 2.070 / 0.843 ns, `aclk` minus `clk` +0.088 / +0.075 ns (`make check-sram-clock` on the final database with sign-off's extraction) | same tree | lead 1.652 / 0.656 ns, `aclk` minus `clk` +0.116 / +0.124 ns (`make check-sram-clock` on the final database with sign-off's extraction) | same tree | lead 1.832 / 0.718 ns, `aclk` minus `clk` -0.061 / +0.058 ns (`make check-sram-clock` on the final database with sign-off's extraction) | same tree | lead 1.823 / 0.724 ns, `aclk` minus `clk` +0.089 / +0.105 ns (`make check-sram-clock` on the final database with sign-off's extraction) | same tree |
| clock slew at most 150 ps, port skew at most 0.5 ns, fanout 8 | clock slew 118.61 ps; port skew 0.255 ns (`clk`), 0.012 ns (`aclk`) | clock slew 118.61 ps; port skew 0.254 ns (`clk`), 0.012 ns (`aclk`) | clock slew 119.11 ps; port skew 0.214 ns (`clk`), 0.010 ns (`aclk`) | same tree | clock slew 115.42 ps; port skew 0.324 ns (`clk`), 0.118 ns (`aclk`) | same tree | clock slew 124.82 ps; port skew 0.355 ns (`clk`), 0.028 ns (`aclk`) | same tree | clock slew 98.85 ps; port skew 0.220 ns (`clk`), 0.091 ns (`aclk`) | same tree |
| scan shift at 25 MHz, full scan, 8 chains | 5,491 scan flops, 7 `clk` chains and 1 `aclk` chain, shifted through every chain | 5,502 scan flops, the 11 new flops stitched into the `clk` chains; shifted through every chain | 6,268 scan flops, 7 `clk` chains and 1 `aclk` chain, shifted through every chain | same database | 6,367 scan flops (64 of them spares), 7 `clk` chains of 895 or 896 and 1 `aclk` chain of 100, shifted through every chain | same database | 6,368 scan flops (63 of them spares), 7 `clk` chains of 895 or 896 and 1 `aclk` chain of 100, shifted through every chain | same database | 6,370 scan flops (64 of them spares), 7 `clk` chains of 895 or 896 and 1 `aclk` chain of 100, shifted through every chain | same database |
| static IR drop 3% per rail | 0.16% VDD, 0.31% VSS | 0.16% VDD, 0.31% VSS | 0.20% at the 120 MHz workload | 0.22% at the 130 MHz workload | 0.08% at the 120 MHz workload | 0.09% at the 130 MHz workload | 0.08% at the 120 MHz workload | 0.08% at the 130 MHz workload | 0.08% at the 120 MHz workload | 0.08% at the 130 MHz workload |
| placed cells within the ceiling of 64,000 (the plan's measured size, `doc/plan.rst`, Units) | 42,487 placed; 46,442 at sign-off (788,778 um2) | 46,600 at sign-off (790,868 um2): 224 added, 66 removed, 2 resized, 2 moved, 907 nets rerouted (goals 260, 67, 10, 10, 1,150) | 46,467 at sign-off (832,073 um2) | same database | 46,315 at sign-off (829,092 um2, goal 832,073), 640 spare cells among them | same database | 46,355 at sign-off (829,776 um2, goal 832,073), 630 spare cells among them | same database | 46,188 at sign-off (828,466 um2, goal 832,073), 640 spare cells among them | same database |
| update at most 420 cycles, round at most 3,400 | 168 and 1,344 cycles | 168 and 1,344 cycles | 168 and 1,344 cycles (pinned by `model/check_cycles.py`) | same | 168 and 1,344 cycles | same | 168 and 1,344 cycles | same | 168 and 1,344 cycles | same |
| bit-exact against the model | 9 bench runs; mutants 29 of 30 and 19 of 20; 99.9% lines, 99.2% branches | 10 bench runs (with `+test=saturation`); mutants 29 of 30 and 19 of 20; 99.9% lines, 99.2% branches; equivalence 5,502 of 5,502 registers against the patched synthesis | 10 bench runs; mutants 29 of 30 and 19 of 20 (survivors 9 and 102); equivalence and RTL checks pass | same | 10 bench runs; mutants 26 of 30 and 19 of 20 (survivors 8, 10, 14, 19 and 101); the locked bench against release 2.0's RTL with no difference at the ports (`make test-equivalence`); equivalence and RTL checks pass | same | 10 bench runs; mutants 28 of 30 and 18 of 20 (survivors 9, 11, 102 and 104); `make test-control` and `make test-equivalence` (release 2.0's `rst_n` delayed one cycle) pass; equivalence and RTL checks pass | same | 10 bench runs; mutants 28 of 30 and 18 of 20 (survivors 9, 11, 102 and 104); `make test-control` (with `count_restart`) and `make test-equivalence` pass; equivalence and RTL checks pass | same |
| DRC, LVS, antenna, slew, capacitance | clean; worst capacitance 266.8 of 300 fF | clean; worst capacitance 266.8 of 300 fF; LVS 124,772 instances, 46,807 nets | clean; LVS and antenna pass | same database | clean (862 rules); LVS 121,040 instances, 46,369 nets; antenna and electrical pass | same database | clean (862 rules); LVS 121,037 instances, 46,432 nets; antenna and electrical pass | same database | clean (862 rules); LVS 120,966 instances, 46,271 nets; antenna and electrical pass | same database |
| power at the workload | 40.09 mW | 40.24 mW | 47.74 mW | 51.72 mW | 32.03 mW (goal 44.4) | 34.71 mW (goal 48.1) | 32.18 mW (goal 44.4) | 34.87 mW (goal 48.1) | 32.02 mW (goal 44.4) | 34.69 mW (goal 48.1) |
| register file report | `runs/register_file.rst`: 21.6% of standard-cell area, worst port +0.206 ns | `runs/register_file_1_1.rst` | `runs/register_file_2_0_120.rst`: worst port +0.849 ns | `runs/register_file_2_0.rst`: 18.7% of standard-cell area, worst port +0.208 ns | `runs/register_file_2_1_120.rst`: worst port +1.013 ns | `runs/register_file_2_1.rst`: 18.7% of standard-cell area, worst port +0.372 ns | `runs/register_file_2_2_120.rst`: worst port +1.023 ns | `runs/register_file_2_2.rst`: 18.7% of standard-cell area, worst port +0.382 ns | `runs/register_file_2_3_120.rst`: worst port +0.842 ns | `runs/register_file_2_3.rst`: 18.9% of standard-cell area, worst port +0.201 ns |
| hand-off views | GDS 69.0 MB, LEF 83 kB, netlist 7.3 MB, Liberty 292 kB and SPEF 62 MB per corner, SDC 21 kB per mode and corner; `make check-views` passes | GDS 69.5 MB, LEF 83 kB (byte-identical to release 1.0's), netlist 7.3 MB, Liberty 292 kB and SPEF 62 MB per corner, SDC 21 kB per mode and corner; `make check-views` passes (66 comparisons within 20 ps) | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode and corner (`kenmare_kf.*.sdc`); `make check-views` passes (66 comparisons within 20 ps) | the same views with `kenmare_kf_130.*.sdc` | GDS 69.6 MB, LEF 83 kB (pins equal to release 1.0's, `scripts/compare_lef_pins.py`), netlist 7.7 MB, Liberty 292 kB and SPEF 62 MB per corner, SDC 21 kB per mode and corner; `make check-views` passes (66 comparisons within 20 ps) | the same views with `kenmare_kf_130.*.sdc` | GDS 69.5 MB, LEF 83 kB (pins equal to release 2.1's but for the antenna gate area of 27 inputs), netlist 7.7 MB, Liberty 292 kB and SPEF 62 MB per corner, SDC 21 kB per mode and corner; `make check-views` passes (66 comparisons within 20 ps) | the same views with `kenmare_kf_130.*.sdc` | GDS 69.8 MB, LEF 83 kB (pins equal to release 2.2's but for the antenna lines of 44 inputs; Metal1 to Metal5 obstruction 1.92 um narrower on the east), netlist 7.7 MB, Liberty 292 kB and SPEF 62 MB per corner, SDC 21 kB per mode and corner; `make check-views` passes (66 comparisons within 20 ps) | the same views with `kenmare_kf_130.*.sdc` |
| record | `runs/signoff.csv` at commit 72adc68, rows `kenmare_kf` | `runs/signoff.csv` at commit 98aa9e3, rows `kenmare_kf-saturation` | `runs/signoff.csv` at commit fce1240, rows `kenmare_kf` of run R2 | the same, rows `kenmare_kf_130` | `runs/signoff.csv` at commit 65ace49, rows `kenmare_kf` of run R4 | the same, rows `kenmare_kf_130` | `runs/signoff.csv`, rows `kenmare_kf` of run R7 | the same, rows `kenmare_kf_130` | `runs/signoff.csv`, rows `kenmare_kf` of run R8 | the same, rows `kenmare_kf_130` |

Open items and weaknesses:

- Throughput does not scale with the lane count beyond two lanes: rounds of 1,776, 1,344 and 1,328
  cycles for one, two and three lanes (`python3 model/schedule.py`). The update is bound by its
  dependency chain, and interleaving two cavities would need more than the 32 register file
  entries that the specification fixes. This is the row `lane_scaling` of `signoff/pending`.
- Release 2.3's margins: setup +0.201 ns at 130 MHz from the register file's read port 4 into
  `u_lane[0].operand_c[6]` (goal +0.10) and +0.825 ns at 120 MHz (slow corner); hold +0.051 ns at
  the fast corner from `response_read_data[6]` into `s_axil_rdata[6]`, and +0.091 ns on the ports'
  output hold. The grade's margins move with each placement: release 2.3's global route read
  -0.546 ns (release 2.2's -0.408 ns, release 2.1's -0.165 ns), and the ECO rounds on the routed
  database brought it to +0.201 ns. In release 2.2 only the ECO's lane clock skew brought the
  setup over the goal; in release 2.3 the skew found nothing to do, so it has acted in one run
  only (R7).
- The round count's condition keeps `run && stop_pending` beside `restart_pending`, though the
  clear of the count on a rising `run` and `restart_pending` already cover every case
  (`runs/r8_release_2_3.rst`, Not checked).
- The flow's SDC leaves the static `scan_mode` strap free and times it as a `clk` input, so hold
  repair puts delay cells on it: run R4's final database read -0.574 ns in the flow on paths from
  it into `u_history.sram_address`, run R7's carries a 0.84 ns delay cell (`hold11434`) on its
  path through the front end's reset warning, and in run R8's the input `scan_mode` drives a delay
  cell (`hold11322`) itself. The flow's worst slack at run R8's clock tree, -0.975 ns, is on these
  paths. Sign-off holds `scan_mode` constant in both modes and does not time them.
- The clock tree stage did not repeat byte for byte once: run R4's tree read -0.453 ns against
  trial S7's -0.452 ns from a byte-identical placement at the same thread count (run R3's and
  trial S6's were identical). Run R5 repeated run R4's flow lines and both slack tables exactly.
- Every spare flop is on `clk`; a later change on the `aclk` side has no spare flop of its own
  clock (design review case P16). The spares have not been used in a metal-only change yet.
- Legalization spread some spare groups (release 2.3: 113 of 640 cells more than 20 um from their
  group's median place, up to 67 um in group 18; release 2.2: up to 170 um), and the spare check
  does not bound a group's spread.
- The mutant check reads 28 of 30 and 18 of 20 (bars 85% and 70%). Survivor 104 (`stop_pending`
  stuck at 0) is caught only by the control bench, which sign-off does not run. The locked bench
  reaches 98.8% of branches. Sign-off's coverage counts no branch in the stop and restart logic
  (each of its flops is one assignment), so it does not tell whether the locked bench ever clears
  `run` within a slot.
- The control bench drives `aclk` without skew, so its second `aclk` phase repeats the first
  shifted by one offset. It holds `rst_n` low for 6 cycles, never resets `aclk`, and accepts OKAY
  or SLVERR for a transfer handshaken at or before the reset entry without checking its effect.
  Its restart cases use cavities 3 and 7 and its count cases cavity 7, all with `ROUND_PERIOD` at
  0 and every cavity unheld.
- CI runs `make test` three targets at a time (`.ci/run`). With an empty HOME on a clean clone
  it passed on commit fe48f75 in 5 minutes, the machine otherwise idle, and on 38835dc (the new
  control test) in 6 minutes beside run R8; earlier, on 4ac6277 in 4 minutes idle and on 124f72e
  in 8 minutes beside runs R5 and R7 (on 8739c18: 10 minutes beside the release 2.1 runs; 25
  minutes one target at a time on 4751de4). The commits after fe48f75 change documents only.
- The `.odb` files of one commit are not byte-identical from global route on: OpenDB's
  append-only list of the pins that took each access point changes order from run to run, while
  the DEF and every other content repeat (run R1, `runs/r1_repeat.rst`). Run R2's global route
  database routed a second time at 12 threads gave a byte-identical DEF
  (`runs/s_power_trials.rst`).
- Release 2.0's starting utilization is 54.8% in release 1.0's core as synthesized (54.0% as the
  floorplan check counts it, within its 2 points), against the 53% of the specification's outline,
  because the select copies add 766 flops (design review case G10). The floorplan check now counts
  the floorplan's per-pin tie cells apart, since placement shares them: with them it read 55.8%
  and failed in CI on commit f74777f.
- The global route stage keeps the resizer's rebuffer chains, because removing them crashed the
  router at 130 MHz; the ECO rounds remove them on the routed database (68 and 8 in run R2).
- Release 1.1's margins were +0.057 ns setup and +0.012 ns hold. Release 2.0 takes the saturation
  flag from the operand bits (design review case 30, proven by `tests/formal/converter`) and gives
  the west capture registers 0.1 ns of hold margin in the flow; at sign-off their worst hold is
  +0.19 ns at the fast corner, read at 130 MHz (`runs/r2_release_2_0.rst`).
- Release 1.1's ECO chose its changed registers on random patterns, with sign-off's equivalence
  check as the proof (design review, case 24), and its cell classes count the patch's copied cells
  as repair.
- The clock slew guard of release 1.0's last ECO round works at the slow corner, with a bar derived
  from one pin's ratio of slow to typical slew.

The block is flat, so flat timing across a hierarchy does not apply.

## Using the repository

You need the tools of the machine this project is built on: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11, the IHP SG13G2 PDK under `$PDK_ROOT`
and the ihp-sg13g2 platform files of OpenROAD-flow-scripts under `$FLOW_HOME` (read where they lie),
and the `signoff` command, which is the project's sign-off. Nothing is fetched from the network.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model and schedule checks with the pinned cycle timing, unit benches, the control bench (`make test-control`), the formal proofs of the surviving mutants, the gates and the drive converter, the locked bench against release 2.0's RTL (`make test-equivalence`), the four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants` at 130 MHz, the flow through scan stitching with the grade's constraints and its checks (register copies, floorplan, channels and fences, scan chains), the scan shift simulation, `signoff run --early` for both grades and the spare check on the stitched database |
| `make test-control` | the control bench (`tests/control`), built for one, two and three lanes: the fall of `rst_n` swept over back-to-back AXI4-Lite transfers and `CONTROL.run` cleared and set within slots (two lanes), and `ROUND_COUNT` after `run` is cleared, set and cleared again within the eighth slot (each lane count), on both `aclk` phases; `CONTROL_RTL=DIR` runs it on another RTL folder |
| `make test-equivalence` | the locked bench's ten runs against a wrapper that holds release 2.0's RTL (commit 8c78ad2) beside the head's, with release 2.0's `rst_n` delayed by one `clk` cycle so that both enter and leave reset at the same edge, failing on any difference at the ports in any `clk` or `aclk` cycle |
| `make power-estimate` | the workload power of an unfinished database (`POWER_ODB`, `POWER_GRADE=120` or `130`) from the RTL's activity over the workload window, by sign-off's classes and by unit; an estimate for judging changes, not a sign-off figure |
| `make synth` | synthesis into `build/synth/kenmare_kf.v` |
| `make place`, `make cts`, `make route`, `make finish` | the layout stages, each saved as a database in `build/layout/` |
| `make views` | the hand-off views in `build/views/`: GDS, LEF abstract, netlist, Liberty and SPEF at the slow, typical and fast corners, and SDC for each mode, corner and grade (`kenmare_kf.*.sdc` at 120 MHz, `kenmare_kf_130.*.sdc` at 130 MHz) |
| `make check-views` | each Liberty model in a one-instance top against the block's flat timing of its corner, port group by port group (20 ps) |
| `make cell-classes` | the placed cells of the final database by class (synthesized, scan, tree, scan and reset trees, hold, repair, ports, ties, diodes, spares) against synthesis |
| `make repair-nets` | the repair buffers of the final database by the net they distribute (scan enable, resets, register file selects, clock gate enables, other), and the buffers of the designed scan enable and reset trees |
| `make check-spares` | the spare groups of the final database (or of `SPARES_ODB`): at least 320 cells in 40 groups of 8 or more, each with its tie, diode and mix, and every register within 150 um (straight line) of a group's centre |
| `make spare-list` | writes every spare cell of the final database (group, name, cell, kind, place) to `runs/spares_2_3.tsv`, with the spare check |
| `python3 scripts/compare_lef_pins.py REF.lef NEW.lef` | fails unless every `PIN` block of two LEF abstracts is equal, antenna lines and obstructions left out |
| `python3 scripts/slack_table.py REPORT.json ...` | setup and hold by check, mode and corner from sign-off's reports, one column a configuration, for the run records |
| `make signoff` | builds the head (release 2.3) from the RTL to GDS once and signs off the final database at both grades side by side (`signoff/kenmare_kf_130.toml`, `signoff/kenmare_kf.toml`), with the views and the project's own checks (hours) |
| `make signoff-checks` | the project's own checks on the final database alone, after a `signoff run` (they read its parasitics) |
| `make model` | regenerates the test vectors and the schedule ROM from the model |
| `make check-copies` | counts the register copies of the select nets in the synthesized netlist |
| `make layout-picture` | the layout picture by unit of the final database |

Every stage reruns when the content of its inputs changes. `build/` is a scratch folder and is
never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL of release 2.3, one module per file; `kf_schedule_rom.sv` is generated by `model/schedule.py` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the update graph, the scheduler and the vector generator |
| `tests/unit/`, `tests/cases/` | unit benches of the arithmetic and the generated vectors |
| `tests/control/` | the control bench of the AXI4-Lite handshakes across a `clk` reset, of `CONTROL.run` cleared and set within a slot, and of `ROUND_COUNT` after such a change in a round's eighth slot |
| `tests/formal/` | equivalence proofs at the ports of the mutants that no test can reach, and of the drive converter against release 1.1's |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own SDC, for each grade (`kenmare_kf` at 120 MHz, `kenmare_kf_130` at 130 MHz) |
| `flow/` | synthesis and layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks for what the sign-off command does not measure |
| `signoff/` | the sign-off configurations of both grades, the specification's locked limits and the open items |
| `doc/` | the specification (`plan.rst`), the interface specification, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the register file report |
