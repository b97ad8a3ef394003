#!/usr/bin/env python3
# Workload activity from RTL simulation

import argparse
import fcntl
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
# The sign-off's bench runs take seed 1, and with it this build prints the same power window.
SEED = 1
VERILATOR_FLAGS = [
    "--timing", "--trace", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
    "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
    "--cc", "--main", "--exe", "--build", "--prefix", "Vbench", "-o", "bench",
]


class ActivityError(Exception):
    pass


def log(message):
    print(f"power_activity: {message}", flush=True)


def run(command, log_file, cwd, timeout):
    started = time.monotonic()
    with open(log_file, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ActivityError(f"{Path(command[0]).name} timed out after {timeout} s (log {log_file})")
    text = Path(log_file).read_text(errors="replace")
    if process.returncode != 0:
        for line in text.splitlines()[-15:]:
            print(f"  {line}")
        raise ActivityError(f"{Path(command[0]).name} exited with {process.returncode} (log {log_file})")
    return text, time.monotonic() - started


def figure(text, name):
    match = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
    if not match:
        raise ActivityError(f"the workload run printed no figure {name}")
    return float(match[1])


def read_header(handle, scope):
    # Map each identifier code to the names of its bits, least significant bit first
    codes = {}
    stack = []
    unit_ps = None
    pending = ""
    for line in handle:
        pending += line
        if "$end" not in line:
            continue
        tokens = pending.split()
        pending = ""
        if not tokens:
            continue
        if tokens[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(tokens[1:-1]))
            if not match:
                raise ActivityError(f"unreadable timescale {' '.join(tokens[1:-1])}")
            scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match[2]]
            unit_ps = int(match[1]) * scale
        elif tokens[0] == "$scope":
            stack.append(tokens[2])
        elif tokens[0] == "$upscope":
            stack.pop()
        elif tokens[0] == "$var":
            kind, width, code, name = tokens[1], int(tokens[2]), tokens[3], tokens[4]
            path = ".".join(stack)
            if kind == "real" or not (path == scope or path.startswith(scope + ".")):
                continue
            prefix = path[len(scope) + 1:]
            full = f"{prefix}.{name}" if prefix else name
            bound = re.fullmatch(r"\[(\d+):(\d+)\]", tokens[5]) if tokens[5] != "$end" else None
            if bound:
                msb, lsb = int(bound[1]), int(bound[2])
                step = 1 if msb >= lsb else -1
                bits = [f"{full}[{index}]" for index in range(lsb, msb + step, step)]
            else:
                bits = [full] if width == 1 else [f"{full}[{index}]" for index in range(width)]
            if len(bits) != width:
                raise ActivityError(f"variable {full} declares width {width} against {len(bits)} bits")
            codes.setdefault(code, []).append(bits)
        elif tokens[0] == "$enddefinitions":
            break
    if unit_ps is None:
        raise ActivityError("the dump has no timescale")
    if not codes:
        raise ActivityError(f"the dump has no variables under {scope}")
    return codes, unit_ps


def count_activity(path, scope, from_ns, to_ns):
    with open(path) as handle:
        codes, unit_ps = read_header(handle, scope)
        widths = {code: len(bits_list[0]) for code, bits_list in codes.items()}
        times = {code: [] for code in codes}
        values = {code: [] for code in codes}
        now = 0
        for line in handle:
            lead = line[0]
            if lead == "#":
                now = int(line[1:])
            elif lead == "b":
                value, code = line[1:].split()
                if code in times:
                    times[code].append(now)
                    values[code].append(value)
            elif lead in "01xzXZ":
                code = line[1:].strip()
                if code in times:
                    times[code].append(now)
                    values[code].append(lead)

    # Count toggles and high time per bit over the window
    start = round(from_ns * 1000 / unit_ps)
    end = round(to_ns * 1000 / unit_ps)
    window_ns = (end - start) * unit_ps / 1000
    activity = {}
    first_times = []
    for code, bits_list in codes.items():
        width = widths[code]
        stamps = np.array(times[code], dtype=np.int64)
        if stamps.size == 0:
            continue
        first_times.append(stamps[0])
        text = "".join(value.rjust(width, "0") if value[0] in "01" else value.rjust(width, value[0])
                       for value in values[code])
        levels = np.frombuffer(text.encode(), dtype=np.uint8).reshape(stamps.size, width) == ord("1")
        toggles = np.count_nonzero(levels[1:] != levels[:-1], axis=0)
        spans = np.diff(np.append(np.maximum(stamps, start), end))
        high = (levels * spans[:, None]).sum(axis=0)
        # Values are written most significant bit first
        toggles = toggles[::-1]
        high = high[::-1]
        for bits in bits_list:
            for index, name in enumerate(bits):
                activity[name] = (toggles[index] / window_ns, high[index] / (end - start))
    if not first_times:
        raise ActivityError(f"the dump has no value changes under {scope}")
    if min(first_times) > start:
        raise ActivityError(f"the dump starts at {min(first_times) * unit_ps / 1000:.3f} ns, after the window's {from_ns} ns")
    return activity, window_ns


def main():
    parser = argparse.ArgumentParser(description="Simulate the bench's workload run and write per-bit activity of the block.")
    parser.add_argument("--root", type=Path, default=Path("."), help="checkout whose design.json, RTL and bench are simulated")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--instance", default="dut", help="the block's instance in the bench")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--vcd", type=Path, help="where the window's dump goes (default window.vcd in --work)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            raise ActivityError(f"{tool} is not on PATH")
    root = args.root.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    table = work / "activity.tsv"

    # Hold the work folder, so that estimates started side by side simulate once
    lock = open(work / "lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    # Collect the sources
    design = json.loads((root / "design.json").read_text())
    bench_top = design["bench"]["top"]
    sources = [root / name for name in design["files"] + design["bench"]["files"]]
    sram_dir = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [sram_dir / name for name in SRAM_MODELS] + [HERE / "power_window.sv"]
    for path in sources + models:
        if not path.is_file():
            raise ActivityError(f"no file {path}")
    cases = root / "tests" / "cases" / args.test
    digest = hashlib.sha256()
    for path in models + sources + sorted(p for p in cases.rglob("*") if p.is_file()):
        digest.update(path.read_bytes())
    digest.update(" ".join(VERILATOR_FLAGS + [str(SEED), args.test, f"{args.period_ns:.6f}", args.instance,
                            str(args.vcd)]).encode())
    stamp = digest.hexdigest()
    stamp_file = work / "inputs.sha256"
    if table.is_file() and stamp_file.is_file() and stamp_file.read_text().strip() == stamp:
        log(f"activity up to date in {table}")
        return
    table.unlink(missing_ok=True)
    log(f"{len(design['files'])} RTL and {len(design['bench']['files'])} bench files from {root}, test {args.test}, "
        f"clk period {args.period_ns} ns")

    # Build the bench
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", *VERILATOR_FLAGS, "-j", str(args.threads), "--Mdir", str(objects),
               f"-I{root / 'tb'}", f"-I{root / 'rtl'}", *map(str, models + sources)]
    _, seconds = run(command, work / "build.log", root, args.timeout)
    log(f"built with Verilator in {seconds:.0f} s")

    # Find the power window
    bench = [str(objects / "bench"), f"+verilator+seed+{SEED}", f"+test={args.test}", f"+period_ns={args.period_ns}"]
    text, seconds = run(bench, work / "run.log", root, args.timeout)
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise ActivityError(f"the {args.test} run did not pass (log {work / 'run.log'})")
    from_ns = figure(text, "power_from_ns")
    to_ns = figure(text, "power_to_ns")
    log(f"{args.test} run passed in {seconds:.0f} s, power window {from_ns:.0f} to {to_ns:.0f} ns")

    # Dump the window
    vcd = args.vcd.resolve() if args.vcd else work / "window.vcd"
    if vcd.is_file():
        vcd.unlink()
    text, seconds = run(bench + [f"+power_vcd={vcd}", f"+power_from_ns={from_ns}", f"+power_to_ns={to_ns}"],
                        work / "dump.log", root, args.timeout)
    if not re.search(r"^power_window: dump to", text, re.M) or not vcd.is_file() or vcd.stat().st_size == 0:
        raise ActivityError(f"the dump run wrote no VCD (log {work / 'dump.log'})")
    log(f"dumped {vcd.stat().st_size / 1e6:.0f} MB in {seconds:.0f} s")

    # Count the activity of every bit of the block
    started = time.monotonic()
    activity, window_ns = count_activity(vcd, f"{bench_top}.{args.instance}", from_ns, to_ns)
    toggling = sum(1 for density, _ in activity.values() if density > 0)
    with open(table.with_suffix(".new"), "w") as handle:
        handle.write(f"# test {args.test} clk period {args.period_ns} ns window {from_ns:.0f} to {to_ns:.0f} ns\n")
        handle.write("name\ttransitions_per_ns\tduty\n")
        for name, (density, duty) in sorted(activity.items()):
            handle.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
    table.with_suffix(".new").rename(table)
    stamp_file.write_text(stamp + "\n")
    log(f"{len(activity)} bits, {toggling} of them toggling, over {window_ns:.0f} ns, counted in "
        f"{time.monotonic() - started:.0f} s")
    log(f"wrote {table}")


if __name__ == "__main__":
    try:
        main()
    except ActivityError as error:
        print(f"power_activity: FAIL {error}", flush=True)
        sys.exit(1)
