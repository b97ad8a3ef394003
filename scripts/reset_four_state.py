#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

CONTROL_OUTPUTS = [
    "rf_drive_valid", "rc_valid", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "scan_out",
]
DATA_OUTPUTS = [
    "rf_drive_cavity", "rf_drive_i", "rf_drive_q", "rc_detune", "rc_cavity", "m_axis_tdata", "s_axil_bresp",
    "s_axil_rdata", "s_axil_rresp",
]
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
HERE = os.path.dirname(os.path.abspath(__file__))


class CheckError(Exception):
    pass


def log(message):
    print(f"reset_four_state: {message}", flush=True)


def run(command, timeout, log_file):
    started = time.monotonic()
    with open(log_file, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log_file})")
    with open(log_file) as handle:
        text = handle.read()
    if process.returncode != 0:
        for line in text.splitlines()[-15:]:
            print(f"  {line}")
        raise CheckError(f"{command[0]} exited with {process.returncode} (log {log_file})")
    return text, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="Reset the RTL in four-state simulation and look for unknown outputs.")
    parser.add_argument("--design", default="design.json")
    pdk = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    parser.add_argument("--cell-models", default=os.path.join(pdk, "sg13g2_stdcell/verilog"))
    parser.add_argument("--sram-models", default=os.path.join(pdk, "sg13g2_sram/verilog"))
    parser.add_argument("--work", default="build/checks/reset_four_state")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Collect the sources
    with open(args.design) as handle:
        design = json.load(handle)
    # Sources are named from the project's root, as sign-off reads them
    rtl = [os.path.abspath(name) for name in design["files"]]
    models = [os.path.join(args.sram_models, name) for name in SRAM_MODELS]
    models += [os.path.join(args.cell_models, name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    for path in rtl + models:
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    log(f"{len(rtl)} RTL files from {args.design}, kit SRAM and cell models from {args.sram_models} "
        f"and {args.cell_models}")

    # Build and run
    program = os.path.join(work, "reset_four_state.vvp")
    if os.path.exists(program):
        os.remove(program)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_four_state_tb", "-o", program,
               os.path.join(HERE, "reset_four_state_tb.sv")] + rtl + models
    _, seconds = run(command, args.timeout, os.path.join(work, "iverilog.log"))
    log(f"built with Icarus in {seconds:.0f} s")
    text, seconds = run(["vvp", "-n", program], args.timeout, os.path.join(work, "vvp.log"))
    log(f"simulated in {seconds:.0f} s")

    # Read the testbench's report
    results = {}
    done = False
    failures = []
    for line in text.splitlines():
        if re.fullmatch(r"\S+: \$finish called at \d+ \(\w+\)", line):
            continue
        if not line.startswith("reset_four_state_tb:"):
            raise CheckError(f"unexpected simulator output '{line}'")
        print(f"  {line}")
        message = line.split(":", 1)[1].strip()
        summary = re.fullmatch(r"(control|data) (\w+) unknown (\d+)", message)
        if summary:
            results[summary[2]] = (summary[1], int(summary[3]))
        elif message.startswith("FAIL"):
            failures.append(message)
        elif message == "done":
            done = True
    if failures:
        raise CheckError(failures[0][len("FAIL"):].strip())
    if not done:
        raise CheckError("the testbench did not finish")
    checked = re.search(r"checked (\d+) cycles", text)
    if not checked or int(checked[1]) < 300:
        raise CheckError("the testbench checked fewer than 300 cycles")
    for name in CONTROL_OUTPUTS + DATA_OUTPUTS:
        expected = "control" if name in CONTROL_OUTPUTS else "data"
        if name not in results or results[name][0] != expected:
            raise CheckError(f"no {expected} summary for {name}")

    # Judge the control outputs, list the data outputs
    unknown_control = [name for name in CONTROL_OUTPUTS if results[name][1] > 0]
    unknown_data = [f"{name} ({results[name][1]} cycles)" for name in DATA_OUTPUTS if results[name][1] > 0]
    log(f"data outputs unknown at some time (allowed): {', '.join(unknown_data) if unknown_data else 'none'}")
    if unknown_control:
        raise CheckError(f"control outputs unknown: {', '.join(unknown_control)}")
    log(f"PASS no control output unknown in {checked[1]} cycles from reset through an idle and a running estimator")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"reset_four_state: FAIL {error}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"reset_four_state: FAIL {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
