# kenmare_kf testbenches

The testbench `kenmare_kf_tb` drives one instance of the block through its ports and nothing else.
It presents RF samples from the scenario vectors in `tests/cases` and checks every drive output,
detuning pair and history record bit-exact against the vectors that the model wrote. The AXI4-Lite
master `kf_axil_master` makes the host accesses with random channel delays, and `kf_stream_sink` and
`kf_resonance_sink` take the history dump and the detuning pairs with adjustable back-pressure. clk
runs at `+period_ns`. aclk is clk divided by two, as the upstream divider delivers it, delayed by
`+aclk_delay_ns` (0 to 0.5 ns) and shifted by one clk cycle with `+aclk_phase=1`. A watchdog
ends a run after 400,000 clk cycles.

## Running the bench

The sign-off builds the bench with Verilator and runs it once for each plusargs entry in
`design.json`. To run the bench and its coverage alone:

    signoff run signoff/kenmare_kf.toml --only bench,coverage -j 2 --out build/bench

A run passes when its last line is `BENCH PASS`. You choose a run with `+test=NAME`.

| run | what it checks |
|---|---|
| `workload` | Eight rounds of the workload scenario under random host delays and resonance back-pressure. It prints the update and round lengths and the power window. |
| `resets` | clk resets at every cycle of the store burst and with a read pending, an access right after a clk reset, and aclk resets while idle and with a read or a write pending. It runs with aligned and with skewed aclk. |
| `host` | The register map, the memory windows, a write response held back, writes to a held cavity while the estimator runs, and accesses over both clk parities. It runs with aligned and with skewed aclk. |
| `history` | Ignored and combined commands, a dump under back-pressure, a freeze sweep and a clk reset before a dump. |
| `resonance` | The timing of the detuning pair against the drive output, back-pressure, and discards across a clk reset. |
| `numeric` | The numeric and the extremes scenarios, with a clk reset between them. |
| `timing` | The slot and round lengths and the sweep of the sample boundary. |
| `saturation` | The drive saturation bits of `STATUS`: eight cavities set up so that each update gives a chosen drive at the int18 limits (ties, ±2^17, infinities, NaN), bits kept over updates that do not saturate, clears under each byte strobe, reads and clears swept over the drive output on both clk parities, an aclk reset and a clk reset with a read in flight. |

The arithmetic units have their own benches in `tests/unit`, which `make test-unit` runs against
vectors from the model.

## Control bench

The bench `kenmare_kf_control_tb` in `tests/control` checks three control rules of the interface
specification. No port may accept a transfer while the logic behind it is in reset. A clear of
`CONTROL.run` must stop the estimator at the end of the slot even when run is set again before the
slot ends. A round whose eighth slot ends after run was set again is not counted, also when run is
cleared once more before that slot ends. It drives the block through its ports with its own clocks and
AXI4-Lite master, presents no samples and keeps `rc_ready` and `m_axis_tready` high. aclk is clk
divided by two with no delay, and `+aclk_phase=1` shifts it by one clk cycle. The parameter `LANES`
sets the block's lane count and the bench's slot timing (slots of 222, 168 and 166 cycles with
one, two and three lanes). `make test-control` builds the bench with Verilator as
`tests/equivalence/run` does, once for each lane count, and runs `reset_sweep` and `run_restart`
with two lanes and `count_restart` with one, two and three, each on both aclk phases (ten runs).
Give `--rtl DIR` to run it on another RTL folder:

    tests/control/run
    tests/control/run --rtl /path/to/rtl --build /tmp/control

A run passes when its last line is `BENCH PASS` and its summary line shows no failure. The script
ends with `PASS control:` or `FAIL control:` and fails on a missing tool, a build error, a timeout or
a log it cannot read.

| run | what it checks |
|---|---|
| `reset_sweep` | A clk reset alone, with aresetn high, in the middle of writes to `SAMPLE_T` and reads of `HOLD` offered back to back with `BREADY` and `RREADY` high. rst_n falls a third of a period after clk edge c and rises a quarter period after edge c+6, so the clk logic enters reset at edge E = c+4 and leaves it at L = c+10. c is swept over 24 successive clk offsets. A handshake at an aclk edge in (E, L] fails. Every transfer must get exactly one response, and every transfer handshaken after L must get OKAY. A read of `HOLD` returns 0x000000FF with OKAY and 0 with SLVERR, and `SAMPLE_T` read back after the traffic must hold the last write handshaken after L. It prints every offset and, per phase, the offsets with handshakes in (E, L] and the transfers completed. |
| `run_restart` | With `HOLD` and `ROUND_PERIOD` at 0 and run set, cavity 0's drive output comes in t+169 and rounds follow back to back. Clearing run alone in cavity 3's slot lets that slot's drive output come, then none for two slots. `STATUS.running` then reads 0 and `ROUND_COUNT` is unchanged, and setting run again gives cavity 0's drive in t+169. Fourteen cases then clear and set run back to back within the slot of cavity 3 or 7, with the clear near slot cycles 10, 50, 100 and 150 or the set aimed at slot cycles 165, 166 and 167. Each case needs the stopped slot's drive output, then cavity 0's 169 cycles later with none between. `ROUND_COUNT` must read 0 after the new round's first drive output and 40 cycles before its last, and 1 once its eighth slot has ended. |
| `count_restart` | With `HOLD` and `ROUND_PERIOD` at 0 and run set, seven cases each wait for a round to complete, read `ROUND_COUNT` = 1 at the start of cavity 7's slot, and then clear run, set it and clear it again within that slot. With two lanes the sequencer sees run 0, 1 and 0 from slot cycles 33, 63 and 87; 49, 79 and 103; 71, 101 and 127; 89, 119 and 143; 21, 29 and 37 (the three writes back to back); 107, 137 and 167; and 107, 159 and 167 (the set and the second clear back to back). In the last two the second clear is seen in the slot's last cycle; with one and three lanes they move with the slot's end. Each case needs the slot's drive output, then none for two slots, `STATUS.running` 0 and `ROUND_COUNT` 0, and then cavity 0's drive in t+3 plus the drive's slot cycle after run is set again. A run also fails unless all seven cases ran and two of them had the second clear in the slot's last cycle. |

The bench reads the run flop and the sequencer's slot counter only to report in which slot cycle
each write took effect. Every verdict comes from the ports and the register reads. With aclk
aligned to clk, phase 1 moves the traffic one clk cycle against rst_n, so its sweep repeats phase
0's with the offsets shifted by one. In `run_restart` and `count_restart` both phases place the
writes alike: every slot starts an odd number of cycles after an aclk edge plus the write latency.

The count test fails all six of its runs on release 2.2's RTL (tag v2.2), where every case reads
`ROUND_COUNT` 1 after the stop, and passes at the head; `reset_sweep` and `run_restart` pass on
both.

## Mutants that the locked bench does not catch

The sign-off's mutants check leaves four survivors in its draw: 9, 11, 102 and 104. It proves
mutants 12 and 19 equivalent itself. Mutant 104 is caught by the control bench. No port sequence
shows the other three, so each is instead proven equivalent to the RTL at the outputs of its part of
the block by `tests/formal/run`, whose cases keep the numbers of an earlier draw (`mutant_8`,
`mutant_10` and `mutant_101`). Two of them only keep a clock gate open for longer, so they cost
power and change no function. `mutant_19` proves the draw's mutant 19 as well.

| mutant | change | effect inside the block | why no output shows it |
|---|---|---|---|
| 9 (`mutant_8`) | `rtl/kf_gain_memory.sv:39`, `request && !write && early_reset_n` stuck at 1 in `sram_read` | The gain SRAMs see A_REN during writes, so a host write passes the written word to the SRAM output, where the RTL keeps the last word read. The capture gates also open in every cycle. A_REN does nothing without A_MEN, so the reset term changes nothing. | The lanes use a gain word at schedule steps 137, 138, 143, 144, 149 and 150, four cycles after the schedule's own gain reads at steps 133, 139 and 145. A host read uses the word four cycles after its own read. Host writes come in the host slot after step 165 or between rounds, so a read always replaces the passed-through word before anything uses it. |
| 11 (`mutant_10`) | `rtl/kf_lane.sv:55`, `stage_valid[3]` of lane 1 stuck at 1 | The adder's clock gate opens in every cycle, and `result_valid` is always high. | The adder's stages load only from the stage before, so the extra loads reach only stages that hold no valid operation. kenmare_kf leaves `result_valid` open, writes a result only with `result_write`, and takes a bypass only from a valid result. |
| 19 (`mutant_19`) | `rtl/kf_state_memory.sv:69`, `read_data_load` never reset | The read data gate can stay closed until the first clk edge of a reset. | `read_data` is held by its own reset in that cycle, and `read_data_load` takes the reset value of `capture_load` at the first clk edge of every reset. |
| 102 (`mutant_101`) | `rtl/kf_control_registers.sv:364`, `!busy && aclk_reset` stuck at 1 in `request_seen` | `request_seen` follows `request_toggle` in every cycle, also while an access is in progress. | The aclk side changes the toggle during an access only through an aclk reset, which raises `aclk_reset` in the same cycle. The access is then cancelled and answered with the current toggle, and both designs hold the same `request_seen` again. During a clk reset the RTL can still accept a stale request into the write data register, but the next access reloads it before the sequencer reads it. |

Mutant 104 (`rtl/kf_sequencer.sv:194`, `stop_pending` stuck at 0 in `slot_continues`) loses a clear
of `CONTROL.run` that is set again within the slot. The locked bench never does that. The control
bench, run once on a copy of the head's RTL with this change, fails `run_restart` in both phases (14
cases each) and passes `count_restart`, where run is low at the slot's end. A copy without
`restart_pending` in the round count's condition, which is not in the draw, fails `count_restart`
in all six runs and passes the other four.

### Running the proofs

`tests/formal/run` runs every proof as part of `make test`, in about eight minutes, most of it for
mutant 8. You can name cases to run only those, and give `--build DIR` to keep the work files out
of `build/formal`.

    tests/formal/run
    tests/formal/run --build /tmp/formal mutant_10 control_add_gate

For each case the script writes a mutated copy of the RTL file into the build folder and places the
original and the mutated part side by side with the same inputs. A case names each line it changes
together with that line's text, and stops when the RTL no longer reads so. SymbiYosys (with Yices)
then proves by k-induction that the outputs never differ, and a cover shows that the two copies do
differ inside, so the proof is not empty. The script also runs five controls, changes that show at
the outputs, and requires their miters to find a difference:

| control | change |
|---|---|
| `control_106` | mutant 106 of the draw, the gain SRAM write enable stuck at 1 |
| `control_gain_word` | the gain word inverted on its way out |
| `control_90` | mutant 90 of the draw, the host response to a forwarded access lost |
| `control_add_gate` | the adder's clock gate closed a cycle early |
| `control_state_read_gate` | the state read data gate opened a cycle before the capture holds the new word |

The script fails when a proof fails or ends undecided, or when a control shows no difference, and
it ends with a line `N passed, N failed`.

| miter | blocks compared | inputs left free | outputs compared |
|---|---|---|---|
| gain side (`gain_miter.sv`, `gain_clocks.v`) | reset synchronizer, sequencer and schedule ROM, gain memory, aux selects, lanes | rst_n, run, hold, round period, host request, register file reads, lane results, reciprocal fault, state words, gain bin, aux sources | every sequencer output, the lane controls, and the operand registers of issued operations |
| host side (`host_miter.sv`, `host_clocks.v`) | both reset synchronizers, AXI4-Lite slave, control registers | rst_n, aresetn, AXI4-Lite inputs, every input from the sequencer, the history and the resonance port | every output, and the host request fields while `host_request` is high |
| lane (`lane_miter.sv`, `lane_clocks.v`) | reset synchronizer and one lane | rst_n and every lane input | `result_write` and its one-hot entry, the destination with `result_write`, and the result while `result_valid` is high |
| state memory (`state_miter.sv`, `state_clocks.v`) | reset synchronizer and state memory | rst_n and every request input | the read word |

The free inputs stand for the rest of the block in any behaviour, so equal outputs of the compared
part mean equal outputs at the ports of the block. Each miter also asserts the invariants that let
the induction close, such as the registers that both copies must hold alike, and these are proven
with the rest. The RTL's own assertions are left out, so that only the miter decides a case.

### Conditions of the proofs

The proofs hold the block as the testbench and the system run it:

- `scan_mode` and `scan_en` are low. In scan mode the reset ports reach the registers unsynchronized,
  and a rst_n pulse between two clk edges can clear `busy` but not `request_seen`. The host side
  miter then finds mutant 101 at the outputs, which is a scan-mode effect with no function.
- clk has a period of two formal steps. On the host side aclk is clk divided by two at a fixed but
  free phase. Its edges fall on clk edges or between them, which covers both aclk settings of the
  bench.
- Every register starts at zero, in both copies alike, and the resets are free after that.
- The sequencer reads the host request fields of the control registers only while `host_request` is
  high, so the miter compares them only then.

Every clock gate is modelled as the kit's cell (`clock_gate_cell.sv`): a latch holds GATE or SCE
while CLK is low, and GCLK is CLK while the latch holds 1. A register behind a closed gate then holds
its value in the proofs as it does on the chip. With a gate that passes the clock, the two gate
controls show no difference.

`stand_ins.sv` and `lane_stand_ins.sv` replace parts that the proofs cannot use as they are:

- The gain SRAM records only whether its output word came from a write-through. The miter checks that
  both copies drive the same enable, write, address and data pins, so both hold the same contents.
- The state SRAM returns the count of reads beside the address, so that every read gives a new
  word. Both copies drive the same pins, so both read the same words.
- On the gain side the lane multiplier and adder are cut out behind the operand registers. A lane
  loads its operand registers only on issue, and only an issued operation's result is written or
  bypassed. The miter checks that an issued operation takes a bypass only from a lane with a valid
  result.
- In the lane miter the multiplier and adder keep their register stages, two and three, which
  carry the operands whole. Each real stage loads only from the stage before it, so the stand-ins
  make the same loads.

The proofs cover the RTL, not the netlist. The sign-off does not read them, so its mutants check
still counts these mutants as survivors.
