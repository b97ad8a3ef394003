#!/usr/bin/env python3
# Power and area by unit and class

import argparse
import collections
import re
import sys
from pathlib import Path

UNITS = {
    "u_register_file": "register file",
    "u_lane": "lanes",
    "u_aux_select": "lanes",
    "u_reciprocal": "reciprocal",
    "u_sequencer": "sequencer and ROMs",
    "u_state_memory": "memories",
    "u_gain_memory": "memories",
    "u_history": "memories",
    "u_sample_port": "ports",
    "u_resonance_port": "ports",
    "u_axil_slave": "ports",
    "u_control_registers": "ports",
    "u_clk_reset_sync": "ports",
    "u_aclk_reset_sync": "ports",
}
UNIT_ORDER = ["register file", "lanes", "reciprocal", "sequencer and ROMs", "ports", "memories",
              "clock network", "top level"]
CLASS_ORDER = ["clock buffers", "clock gates", "flops", "select copies", "combinational",
               "repair buffers", "hold buffers", "ties and diodes", "SRAM macros", "spares"]
# Flops of the register file's select copies, by net name
SELECT_FLOPS = re.compile(r"^(read_select|load_source_select|load_write_select|lane_result_write_select)\[")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "ZN"}
CLOCK_PORTS = ("clk", "aclk")


def fail(message):
    print(f"power_by_unit: {message}", file=sys.stderr)
    sys.exit(1)


def output_ports(rtl):
    # Map each module to its output ports
    ports = {}
    for path in rtl.glob("*.sv"):
        text = path.read_text()
        for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)", module.group(2)):
                names.add(declaration.group(1))
            ports[module.group(1)] = names
    return ports


def top_nets(rtl, top):
    # Map each top-level net to the unit whose instance drives it
    ports = output_ports(rtl)
    text = (rtl / f"{top}.sv").read_text()
    drivers = {}
    pattern = re.compile(r"^\s*(kf_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*(?:\[[^\]]*\])?\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        module, instance, body = match.groups()
        unit = UNITS.get(instance)
        if unit is None:
            fail(f"instance {instance} of {module} has no unit")
        for connection in re.finditer(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\))*[^()]*)\)", body):
            if connection.group(1) in ports.get(module, ()):
                for name in re.findall(r"[A-Za-z_]\w*", connection.group(2)):
                    drivers.setdefault(name, unit)
    if not drivers:
        fail(f"no instances read from {top}.sv")
    return drivers


def read_netlist(path):
    # Read cell instances and their pin connections from a flat netlist
    text = path.read_text()
    instances = {}
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def is_flop(cell):
    return "dfr" in cell or "sdf" in cell or cell.startswith("sg13g2_dl") and "dlygate" not in cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", type=Path, help="sign-off's power/instances.tsv")
    parser.add_argument("netlist", type=Path, help="the final database's Verilog netlist")
    parser.add_argument("--lef", type=Path, required=True, help="the kit's standard cell LEF")
    parser.add_argument("--macro-lef", type=Path, action="append", default=[])
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--top", default="kenmare_kf")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    # Cell sizes
    sizes = {}
    for lef in [args.lef, *args.macro_lef]:
        text = lef.read_text()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = float(size.group(1)) * float(size.group(2))
    print(f"power_by_unit: {len(sizes)} cell sizes read", file=sys.stderr)

    drivers = top_nets(args.rtl, args.top)
    netlist = read_netlist(args.netlist)
    print(f"power_by_unit: {len(netlist)} netlist instances, {len(drivers)} top-level nets with a unit", file=sys.stderr)

    # Sinks of every net, and the driver's output net of every instance
    sinks = collections.defaultdict(list)
    outputs = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                outputs.setdefault(name, []).append(net)
            else:
                sinks[net].append((name, pin))

    # Clock network: every cell reached from a clock port before a flop's clock pin or a macro
    clock_cells = set()
    frontier = list(CLOCK_PORTS)
    seen_nets = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in sinks.get(net, ()):
            cell = netlist[name][0]
            if cell.startswith("RM_") or is_flop(cell) or name in clock_cells:
                continue
            if "antenna" in cell or "fill" in cell or "decap" in cell:
                continue
            clock_cells.add(name)
            for out in outputs.get(name, ()):
                if out not in seen_nets:
                    seen_nets.add(out)
                    frontier.append(out)
    if not clock_cells:
        fail(f"no clock network found from {', '.join(CLOCK_PORTS)} in {args.netlist}")
    print(f"power_by_unit: {len(clock_cells)} cells in the clock network", file=sys.stderr)

    # Unit of each named instance
    def named_unit(name):
        head = re.split(r"[./\[]", name, maxsplit=1)[0]
        if head in UNITS:
            return UNITS[head]
        base = re.sub(r"(\[\d+\])*\$.*$", "", name)
        base = re.split(r"[\[.]", base)[0]
        return drivers.get(base)

    units = {}
    for name in netlist:
        cell = netlist[name][0]
        if name in clock_cells:
            units[name] = "clock network"
        elif is_flop(cell) or cell.startswith("RM_") or "slgcp" in cell:
            units[name] = named_unit(name) or "top level"
        else:
            unit = named_unit(name)
            if unit:
                units[name] = unit

    # Give each unnamed cell the unit of the first flops or macros in its fanout, by majority
    def fanout_unit(name):
        votes = collections.Counter()
        frontier = [name]
        visited = {name}
        depth = 0
        while frontier and depth < 40 and not votes:
            following = []
            for current in frontier:
                for out in outputs.get(current, ()):
                    for sink, pin in sinks.get(out, ()):
                        if sink in visited:
                            continue
                        visited.add(sink)
                        cell = netlist[sink][0]
                        if is_flop(cell) or cell.startswith("RM_"):
                            votes[units.get(sink, "top level")] += 1
                        elif sink in units and not sink.startswith("_") and units[sink] != "clock network":
                            votes[units[sink]] += 1
                        else:
                            following.append(sink)
            frontier = following
            depth += 1
        return votes.most_common(1)[0][0] if votes else "top level"

    for name in netlist:
        if name not in units:
            units[name] = fanout_unit(name)

    # Unit of the registers that each clock cell drives, by majority. The tree builder's dummy
    # loads drive nothing and stay with the clock network.
    clocked = {}
    for name in clock_cells:
        unit = fanout_unit(name)
        clocked[name] = "clock network" if unit == "top level" else unit

    # Class of each instance
    def class_of(name, cell):
        if name.startswith(args.spare_prefix):
            return "spares"
        if cell.startswith("RM_"):
            return "SRAM macros"
        if "slgcp" in cell or "lgcp" in cell:
            return "clock gates"
        if name in clock_cells:
            return "clock buffers"
        if is_flop(cell):
            return "select copies" if SELECT_FLOPS.match(name) else "flops"
        if "tie" in cell or "antenna" in cell:
            return "ties and diodes"
        if "dlygate" in cell:
            return "hold buffers"
        if re.match(r"sg13g2_buf_", cell):
            return "repair buffers"
        return "combinational"

    # Sum power and area
    power = collections.defaultdict(float)
    area = collections.defaultdict(float)
    tree = collections.defaultdict(float)
    leakage = 0.0
    total = 0.0
    missing = 0
    rows = 0
    with args.instances.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {args.instances}: {header}")
        for line in table:
            name, cell, internal, switching, leak, watts = line.rstrip("\n").split("\t")
            if "fill" in cell or "decap" in cell:
                continue
            rows += 1
            if name not in netlist:
                missing += 1
                continue
            key = (units[name], class_of(name, cell))
            power[key] += float(watts) * 1000
            area[key] += sizes.get(cell, 0.0)
            if name in clocked:
                tree[(clocked[name], key[1])] += float(watts) * 1000
            leakage += float(leak) * 1000
            total += float(watts) * 1000
    if missing:
        fail(f"{missing} of {rows} instances of {args.instances} are not in {args.netlist}")
    if rows == 0:
        fail(f"no rows in {args.instances}")

    # Report
    def table(values, unit_label, digits):
        used = [c for c in CLASS_ORDER if any(values[(u, c)] for u in UNIT_ORDER)]
        widths = [18] + [max(len(c), 9) for c in used] + [9]
        print(" ".join(h.rjust(w) if i else h.ljust(w) for i, (h, w) in enumerate(zip([unit_label, *used, "total"], widths))))
        for u in UNIT_ORDER:
            row = [values[(u, c)] for c in used]
            print(" ".join([u.ljust(widths[0])] + [f"{v:{w}.{digits}f}" for v, w in zip(row + [sum(row)], widths[1:])]))
        sums = [sum(values[(u, c)] for u in UNIT_ORDER) for c in used]
        print(" ".join(["total".ljust(widths[0])] + [f"{v:{w}.{digits}f}" for v, w in zip(sums + [sum(sums)], widths[1:])]))

    print(f"power by unit and class, mW ({args.instances})")
    table(power, "unit", 3)
    print(f"leakage {leakage:.3f} mW, total {total:.3f} mW")
    print()
    print("clock network power by the unit of the registers that it drives, mW")
    table(tree, "unit", 3)
    print()
    print("area by unit and class, um2 (fill and decap cells left out)")
    table(area, "unit", 0)


if __name__ == "__main__":
    main()
