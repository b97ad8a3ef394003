#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

CHAINS = 8
ACLK_CHAINS = {7}
SCAN_CELL = re.compile(r"^sg13g2_sdf")
HERE = os.path.dirname(os.path.abspath(__file__))


class CheckError(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


def run(command, timeout, log_file):
    started = time.monotonic()
    with open(log_file, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the compiler jobs as well, which run in the tool's own process group
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log_file})")
    if process.returncode != 0:
        with open(log_file) as handle:
            tail = handle.read().splitlines()[-15:]
        for line in tail:
            print(f"  {line}")
        raise CheckError(f"{command[0]} exited with {process.returncode} (log {log_file})")
    return time.monotonic() - started


def require_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} is not on PATH")


def read_chain_report(path):
    """Return {chain: (clock, [instance, ...])}, refusing any line it cannot parse."""
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            header = re.fullmatch(r"chain (\d+) clock (\w+) length (\d+)", line.strip())
            if header:
                index, clock, length = int(header[1]), header[2], int(header[3])
                if index in chains:
                    raise CheckError(f"{path}:{number}: chain {index} listed twice")
                current = index
                chains[index] = (clock, length, [])
            elif re.fullmatch(r"\s+\S+", line.rstrip("\n")) and current is not None:
                chains[current][2].append(line.strip().replace("\\", ""))
            elif line.strip():
                raise CheckError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    result = {}
    for index, (clock, length, flops) in sorted(chains.items()):
        expected_clock = "aclk" if index in ACLK_CHAINS else "clk"
        if clock != expected_clock:
            raise CheckError(f"chain {index} is on {clock}, expected {expected_clock}")
        if length != len(flops) or length == 0:
            raise CheckError(f"chain {index} claims length {length} and lists {len(flops)} flops")
        result[index] = (clock, flops)
    return result


def write_netlist_from_odb(odb, netlist, work):
    require_tool("openroad")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script], 600,
                  os.path.join(work, "write_netlist.log"))
    log(f"wrote {netlist} from {odb} in {seconds:.0f} s")


def read_instances(netlist):
    """Return {instance: (cell, clock net)} of the top module, names without the Verilog escape."""
    instances = {}
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(text):
        if match[1] in ("module", "input", "output", "wire", "assign"):
            continue
        clock = re.search(r"\.CLK\(\s*(\\\S+|[\w\[\]]+)\s*\)", match[3])
        instances[match[2].lstrip("\\")] = (match[1], clock[1].lstrip("\\") if clock else None)
    return instances


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_taps(chains, path):
    with open(path, "w") as handle:
        handle.write("task automatic write_taps(input int handle);\n")
        for index, (clock, flops) in chains.items():
            handle.write(f'  $fwrite(handle, "{index} ");\n')
            for flop in flops:
                handle.write(f'  $fwrite(handle, "%b", dut.{escaped(flop)}.Q);\n')
            handle.write('  $fwrite(handle, "\\n");\n')
        handle.write("endtask\n")


def find_source(observed, patterns, minimum):
    """Name the scan input and delay that the observed stream follows, if any."""
    for delay in range(1, len(observed) - minimum + 2):
        for index, pattern in patterns.items():
            if observed[delay - 1:] == pattern[:len(observed) - delay + 1]:
                return f"scan_in[{index}] after {delay} edges"
    return "no scan input at any delay"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="netlist (.v) or database (.odb) with stitched chains")
    parser.add_argument("--chains", default="build/layout/reports/scan_chains.txt")
    pdk = os.environ.get("PDK_ROOT", "")
    parser.add_argument("--liberty", default=os.path.join(
        pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--sram-models", default=os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"))
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for tool in ("yosys", "verilator"):
        require_tool(tool)

    # Read the chain order
    chains = read_chain_report(args.chains)
    lengths = {index: len(flops) for index, (clock, flops) in chains.items()}
    log(f"{sum(lengths.values())} flops in {len(chains)} chains from {args.chains}: " +
        ", ".join(f"{index}:{length}" for index, length in lengths.items()))

    # Get the netlist
    if not os.path.isfile(args.netlist):
        raise CheckError(f"no netlist or database {args.netlist}")
    if args.netlist.endswith(".odb"):
        netlist = os.path.join(work, "netlist.v")
        write_netlist_from_odb(os.path.abspath(args.netlist), netlist, work)
    else:
        netlist = os.path.abspath(args.netlist)

    # Match the report against the netlist
    instances = read_instances(netlist)
    scan_flops = {name for name, (cell, clock) in instances.items() if SCAN_CELL.match(cell)}
    listed = [flop for index, (clock, flops) in chains.items() for flop in flops]
    missing = [flop for flop in listed if instances.get(flop) is None or flop not in scan_flops]
    if missing:
        raise CheckError(f"{len(missing)} reported flops are not scan flops in the netlist, first {missing[0]}")
    if len(set(listed)) != len(listed):
        raise CheckError("a flop is listed in more than one place")
    unlisted = scan_flops - set(listed)
    if unlisted:
        raise CheckError(f"{len(unlisted)} scan flops of the netlist are in no chain, first {sorted(unlisted)[0]}")
    log(f"{len(instances)} instances in {netlist}, every one of its {len(scan_flops)} scan flops is reported")

    # Build the cell models from Liberty
    cells = os.path.join(work, "cells.v")
    seconds = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
                  args.timeout, os.path.join(work, "cells.log"))
    log(f"cell models from {args.liberty} in {seconds:.0f} s")

    # Write one pattern per chain
    longest = max(lengths.values())
    edges = 2 * longest + 16
    generator = random.Random(args.seed)
    patterns = {index: "".join(generator.choice("01") for _ in range(edges)) for index in chains}
    with open(os.path.join(work, "patterns.hex"), "w") as handle:
        for edge in range(edges):
            value = sum(int(patterns[index][edge]) << index for index in chains)
            handle.write(f"{value:02x}\n")
    write_taps(chains, os.path.join(work, "scan_taps.svh"))

    # Build and run the simulation
    sram_models = [os.path.join(args.sram_models, name) for name in (
        "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for model in sram_models + [args.liberty]:
        if not os.path.isfile(model):
            raise CheckError(f"no file {model}")
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT",
        "+define+FUNCTIONAL", f"-GEDGES={edges}", f"-GSNAPSHOT_EDGE={longest}", f"-I{work}",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
        "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift",
        os.path.join(HERE, "scan_shift_tb.sv"), netlist, cells] + sram_models
    log(f"building with Verilator ({edges} edges)")
    seconds = run(command, args.timeout, os.path.join(work, "verilator.log"))
    log(f"built in {seconds:.0f} s")
    outputs = os.path.join(work, "scan_out.txt")
    states = os.path.join(work, "states.txt")
    for path in (outputs, states):
        if os.path.exists(path):
            os.remove(path)
    seconds = run([os.path.join(build, "scan_shift"), f"+patterns={os.path.join(work, 'patterns.hex')}",
                   f"+outputs={outputs}", f"+states={states}"], args.timeout, os.path.join(work, "run.log"))
    with open(os.path.join(work, "run.log")) as handle:
        if f"scan_shift_tb: done after {edges} edges" not in handle.read():
            raise CheckError(f"the testbench did not finish (log {os.path.join(work, 'run.log')})")
    log(f"shifted {edges} edges in {seconds:.0f} s")

    # Read scan_out after every edge
    observed = {index: [] for index in chains}
    with open(outputs) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\d+) ([0-9a-fA-F]{2})", line.strip())
            if not match or int(match[1]) != number:
                raise CheckError(f"{outputs}:{number}: cannot parse '{line.strip()}'")
            for index in chains:
                observed[index].append(str((int(match[2], 16) >> index) & 1))
    if any(len(stream) != edges for stream in observed.values()):
        raise CheckError(f"{outputs} holds {len(observed[0])} edges, expected {edges}")

    # Compare each scan_out with its own pattern, delayed by the chain length
    failures = 0
    for index, length in lengths.items():
        stream = "".join(observed[index])
        expected = patterns[index][:edges - length + 1]
        seen = stream[length - 1:]
        wrong = sum(a != b for a, b in zip(expected, seen))
        if wrong:
            failures += 1
            log(f"FAIL chain {index}: {wrong} of {len(expected)} bits differ at scan_out[{index}], "
                f"which follows {find_source(stream, patterns, 64)}")
        else:
            log(f"chain {index}: {len(expected)} bits at scan_out[{index}] after exactly {length} edges")

    # Compare every flop with the bit the report puts there
    snapshot = {}
    with open(states) as handle:
        for line in handle:
            match = re.fullmatch(r"(\d+) ([01xz]*)", line.strip())
            if not match:
                raise CheckError(f"{states}: cannot parse '{line.strip()[:60]}'")
            snapshot[int(match[1])] = match[2]
    for index, (clock, flops) in chains.items():
        bits = snapshot.get(index, "")
        if len(bits) != len(flops):
            raise CheckError(f"{states} holds {len(bits)} flops of chain {index}, expected {len(flops)}")
        misplaced = [position for position, flop in enumerate(flops)
                     if bits[position] != patterns[index][longest - 1 - position]]
        if misplaced:
            failures += 1
            first = flops[misplaced[0]]
            log(f"FAIL chain {index}: {len(misplaced)} flops do not hold the bit of their reported position, "
                f"first {first} at position {misplaced[0]} on clock net {instances[first][1]}")
        else:
            log(f"chain {index}: all {len(flops)} flops hold their bit in report order")

    if failures:
        raise CheckError(f"{failures} chain checks failed")
    log(f"PASS {len(chains)} chains, {sum(lengths.values())} flops shifted on {args.netlist}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan_shift: FAIL {error}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"scan_shift: FAIL {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
