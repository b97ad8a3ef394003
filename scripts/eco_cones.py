#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile

BUFFER = re.compile(r"sg13g2_buf_\d+$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
DIODE = "sg13g2_antennanp"
# Scan twins of the plain flops that synthesis maps to
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def sequential_cells(liberty_files):
    cells = set()
    for path in liberty_files:
        text = open(path).read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            if re.search(r"\b(ff|latch|statetable|memory)\s*\(", chunk):
                cells.add(name)
    if not cells:
        fail("no sequential cells in the Liberty files")
    return cells


def cell_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in liberty_files:
        text = open(path).read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", chunk, re.S):
                match = re.search(r'direction\s*:\s*"?output"?', body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                if match and function:
                    expression = function.group(1).translate(str.maketrans({"!": "~", "*": "&", "+": "|"}))
                    functions[(name, pin)] = expression
    return functions


def read_json(netlist, top, liberty_files, work):
    out = os.path.join(work, os.path.basename(netlist) + ".json")
    script = "".join(f"read_liberty -lib {path}; " for path in liberty_files)
    script += f"read_verilog {netlist}; hierarchy -top {top}; write_json {out}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(out) as handle:
        return json.load(handle)


class Netlist:
    def __init__(self, design, top, sequential):
        self.modules = design["modules"]
        module = self.modules[top]
        self.cells = module["cells"]
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                self.port_bits[bit] = key
                if port["direction"] == "input":
                    self.driver[bit] = ("port", key)
                else:
                    self.loads.setdefault(bit, []).append(("port", key))
        for name, cell in self.cells.items():
            directions = self.directions(cell)
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pin_bit = f"{pin}[{index}]" if len(bits) > 1 else pin
                    if directions[pin] == "output":
                        if bit in ("0", "1", "x", "z"):
                            continue
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))
        self.signatures = {}
        self.values = {}

    def directions(self, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        module = self.modules.get(cell["type"])
        if module is None:
            fail(f"no port directions for cell type {cell['type']}")
        return {name: port["direction"] for name, port in module["ports"].items()}

    def is_leaf_cell(self, name):
        kind = self.cells[name]["type"]
        return kind in self.sequential or kind.startswith("RM_IHPSG13") or self.is_kept_module(kind)

    def is_kept_module(self, kind):
        module = self.modules.get(kind)
        return module is not None and not module.get("attributes", {}).get("blackbox")

    def inputs(self, name):
        cell = self.cells[name]
        directions = self.directions(cell)
        pins = []
        for pin in sorted(cell["connections"]):
            if directions[pin] != "output":
                bits = cell["connections"][pin]
                for index, bit in enumerate(bits):
                    pins.append((f"{pin}[{index}]" if len(bits) > 1 else pin, bit))
        return pins

    def source(self, bit):
        """Follow buffers back to the bit that carries the value."""
        while bit not in ("0", "1", "x", "z"):
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port":
                return bit
            cell = self.cells[driver[0]]
            if not BUFFER.match(cell["type"]):
                return bit
            bit = cell["connections"]["A"][0]
        return bit

    def signature(self, start):
        # Hash each bit's logic cone down to registers, macros, ports and constants
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in self.signatures:
                stack.pop()
                continue
            value = self.leaf_signature(bit)
            if value is not None:
                self.signatures[bit] = value
                stack.pop()
                continue
            name, pin = self.driver[bit]
            cell = self.cells[name]
            if BUFFER.match(cell["type"]):
                inner = cell["connections"]["A"][0]
                if inner in self.signatures or self.leaf_signature(inner) is not None:
                    self.signatures[bit] = self.signatures.get(inner) or self.leaf_signature(inner)
                    stack.pop()
                else:
                    stack.append(inner)
                continue
            pending = [input_bit for _, input_bit in self.inputs(name)
                       if input_bit not in self.signatures and self.leaf_signature(input_bit) is None]
            if pending:
                stack.extend(pending)
                continue
            parts = [cell["type"], pin]
            for input_pin, input_bit in self.inputs(name):
                parts.append(f"{input_pin}={self.signatures.get(input_bit) or self.leaf_signature(input_bit)}")
            self.signatures[bit] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return self.signatures[start]

    def leaf_signature(self, bit):
        if bit in ("0", "1"):
            return f"C{bit}"
        if bit in ("x", "z"):
            return "C0"
        driver = self.driver.get(bit)
        if driver is None:
            return "U"
        if driver[0] == "port":
            return f"P:{driver[1]}"
        name, pin = driver
        kind = self.cells[name]["type"]
        if kind in TIE:
            return f"C{TIE[kind]}"
        if self.is_leaf_cell(name):
            return f"R:{name}:{pin}"
        return None

    def simulate(self, functions, leaf_value, mask):
        """Evaluate every bit on random leaf values, many patterns at once."""
        for start in list(self.driver):
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in self.values:
                    stack.pop()
                    continue
                leaf = self.leaf_signature(bit)
                if leaf is not None:
                    self.values[bit] = leaf_value(leaf)
                    stack.pop()
                    continue
                name, pin = self.driver[bit]
                pending = [input_bit for _, input_bit in self.inputs(name) if input_bit not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                kind = self.cells[name]["type"]
                expression = functions.get((kind, pin))
                if expression is None:
                    fail(f"no function for {kind} pin {pin}")
                scope = {input_pin: self.values[input_bit] for input_pin, input_bit in self.inputs(name)}
                self.values[bit] = eval(expression, {}, scope) & mask
                stack.pop()

    def roots(self):
        """Input pins of registers, macros and kept modules, and output ports."""
        roots = {}
        for name in self.cells:
            if self.is_leaf_cell(name):
                for pin, bit in self.inputs(name):
                    roots[(name, pin)] = bit
        for bit, key in self.port_bits.items():
            if ("port", key) in self.loads.get(bit, []):
                roots[("port", key)] = bit
        return roots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="netlist of the release's final database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="kenmare_kf")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sequential = sequential_cells(args.liberty)
    with tempfile.TemporaryDirectory() as work:
        print("eco_cones: reading the netlists")
        old = Netlist(read_json(args.old, args.top, args.liberty, work), args.top, sequential)
        new = Netlist(read_json(args.new, args.top, args.liberty, work), args.top, sequential)
        final = Netlist(read_json(args.final, args.top, args.liberty, work), args.top, sequential)

    # Kept modules must be unchanged, since only the top is patched
    for module in new.modules:
        if module != args.top and not new.modules[module].get("attributes", {}).get("blackbox"):
            if module in old.modules and json.dumps(new.modules[module]["cells"], sort_keys=True) != \
                    json.dumps(old.modules[module]["cells"], sort_keys=True):
                # Names of the cells inside are free; compare their type counts
                count = lambda cells: sorted(cell["type"] for cell in cells.values())
                if count(new.modules[module]["cells"]) != count(old.modules[module]["cells"]):
                    fail(f"module {module} changed; the patch may change only the top level")

    # Compare every root's cone
    print("eco_cones: comparing the cones of every register, macro and output")
    old_roots = old.roots()
    new_roots = new.roots()
    removed = sorted(name for name in old.cells if old.is_leaf_cell(name) and name not in new.cells)
    if removed:
        fail(f"{len(removed)} registers or macros of the release are gone, such as {removed[0]}")
    # Synthesis restructures cones that the patch did not touch, so a root whose cone differs in
    # structure counts as changed only where it also differs in function, on random values of the
    # registers and inputs. Patterns of every density excite wide conditions too. The sign-off
    # equivalence check proves the patched database against the new netlist in full.
    functions = cell_functions(args.liberty)
    patterns = 8192
    mask = (1 << patterns) - 1
    generator = random.Random(1)
    leaf_values = {}

    def leaf_value(leaf):
        if leaf == "C0" or leaf == "U":
            return 0
        if leaf == "C1":
            return mask
        if leaf not in leaf_values:
            value = 0
            for block in range(patterns // 1024):
                density = (0.5, 0.5, 0.1, 0.9, 0.02, 0.98, 0.3, 0.7)[block % 8]
                for position in range(1024):
                    if generator.random() < density:
                        value |= 1 << (block * 1024 + position)
            leaf_values[leaf] = value
        return leaf_values[leaf]

    changed = []
    restructured = 0
    added_cells = sorted(name for name in new.cells if new.is_leaf_cell(name) and name not in old.cells)
    for root, bit in sorted(new_roots.items()):
        if root[0] in added_cells:
            changed.append(root)
        elif root not in old_roots:
            fail(f"pin {root} is new on a release cell")
        elif new.signature(bit) != old.signature(old_roots[root]):
            restructured += 1
            changed.append(root)
    if restructured:
        print(f"eco_cones: {restructured} cones differ in structure; simulating {patterns} patterns")
        for leaf in sorted({value for netlist in (old, new) for value in
                            (netlist.leaf_signature(b) for b in netlist.driver) if value is not None}):
            leaf_value(leaf)
        old.simulate(functions, leaf_value, mask)
        new.simulate(functions, leaf_value, mask)
        changed = [root for root in changed if root[0] in added_cells or
                   new.values[new_roots[root]] != old.values[old_roots[root]]]
        print(f"eco_cones: {len(changed)} pins differ in function")
    for root in changed:
        if root[0] == "port":
            fail(f"output {root[1]} changed; the patch keeps every port")
        if root[0] not in added_cells and new.is_kept_module(new.cells[root[0]]["type"]):
            fail(f"input {root[1]} of kept module instance {root[0]} changed")
    added_flops = [name for name in added_cells if new.cells[name]["type"] in sequential]
    if len(added_flops) != len(added_cells):
        fail("the patch adds a macro or a module instance")

    # Index the release's nets by their cone, to reuse logic that the final database still has
    for bit in list(old.driver):
        old.signature(bit)
    reusable = {}
    for bit, value in old.signatures.items():
        driver = old.driver.get(bit)
        if driver is None or driver[0] == "port" or value.startswith("C"):
            continue
        name, pin = driver
        final_cell = final.cells.get(name)
        if final_cell is None or pin not in final_cell["connections"]:
            continue
        reusable.setdefault(value, (name, pin))

    def final_reference(value):
        """A pin or port of the final database that carries the value."""
        if value.startswith("C"):
            return ("const", value[1])
        if value.startswith("P:"):
            port = value[2:]
            return ("port", port)
        if value.startswith("R:"):
            _, name, pin = value.split(":", 2)
            if name in added_cells:
                return ("new", name, pin)
            if name not in final.cells:
                fail(f"register {name} is not in the final database")
            return ("pin", name, pin)
        if value in reusable:
            return ("pin",) + reusable[value]
        return None

    # Copy each changed root's cone down to what the database already has
    print(f"eco_cones: {len(changed)} changed pins on {len({root[0] for root in changed})} cells")
    copies = {}
    order = []
    reused = set()

    def copy_bit(bit):
        bit = new.source(bit)
        value = new.signature(bit)
        reference = final_reference(value)
        if reference is not None:
            if reference[0] == "pin":
                reused.add(reference)
            return reference
        if bit in copies:
            return ("copy", copies[bit])
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in copies:
                stack.pop()
                continue
            name, pin = new.driver[current]
            pending = []
            for _, input_bit in new.inputs(name):
                source = new.source(input_bit)
                if final_reference(new.signature(source)) is None and source not in copies:
                    pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            connections = {}
            for input_pin, input_bit in new.inputs(name):
                source = new.source(input_bit)
                reference = final_reference(new.signature(source))
                if reference is None:
                    reference = ("copy", copies[source])
                elif reference[0] == "pin":
                    reused.add(reference)
                connections[input_pin] = reference
            cell_name = f"{args.prefix}_cell_{len(order)}"
            copies[current] = (cell_name, pin)
            order.append((cell_name, new.cells[name]["type"], pin, connections))
            stack.pop()
        return ("copy", copies[bit])

    reconnect = []
    flops = {}
    for root in changed:
        name, pin = root
        reference = copy_bit(new_roots[root])
        if name in added_cells:
            flops.setdefault(name, {})[pin] = reference
        else:
            reconnect.append((name, pin, reference))

    # Sweep what the reconnected pins leave without a load
    print("eco_cones: sweeping the release logic that no longer has a load")
    removed_loads = {(name, pin) for name, pin, _ in reconnect}
    used = {reference[1] for reference in reused}
    dead = set()
    queue = [final.cells[name]["connections"][pin][0] for name, pin in removed_loads]
    while queue:
        bit = queue.pop()
        driver = final.driver.get(bit)
        if driver is None or driver[0] == "port":
            continue
        name = driver[0]
        if name in dead or final.is_leaf_cell(name) or name in used:
            continue
        cell = final.cells[name]
        directions = final.directions(cell)
        alive = False
        for pin, bits in cell["connections"].items():
            if directions[pin] != "output":
                continue
            for output_bit in bits:
                for load in final.loads.get(output_bit, []):
                    if load[0] == "port" or (load[0] not in dead and load not in removed_loads and
                                             final.cells[load[0]]["type"] != DIODE):
                        alive = True
        if alive:
            continue
        dead.add(name)
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for output_bit in bits:
                    dead.update(load[0] for load in final.loads.get(output_bit, [])
                                if load[0] != "port" and final.cells[load[0]]["type"] == DIODE)
            else:
                queue.extend(bits)

    # Siblings give new flops their clock, reset and scan enable nets
    def siblings(name):
        clock = new.signature(new.cells[name]["connections"]["CLK"][0])
        found = []
        for other, cell in new.cells.items():
            if other in added_cells or cell["type"] not in sequential or "CLK" not in cell["connections"]:
                continue
            if new.signature(cell["connections"]["CLK"][0]) != clock:
                continue
            if "RESET_B" in cell["connections"] and "RESET_B" in new.cells[name]["connections"] and \
                    new.signature(cell["connections"]["RESET_B"][0]) != \
                    new.signature(new.cells[name]["connections"]["RESET_B"][0]):
                continue
            if other in final.cells and final.cells[other]["type"].startswith("sg13g2_sdf"):
                found.append(other)
        if not found:
            fail(f"no scan flop of the release shares the clock and reset of {name}")
        return sorted(found)

    def tcl_reference(reference):
        kind = reference[0]
        if kind == "const":
            return f"const {reference[1]}"
        if kind == "port":
            return f"port {{{reference[1]}}}"
        if kind == "pin":
            return f"pin {{{reference[1]}}} {reference[2]}"
        if kind == "new":
            return f"new {{{reference[1]}}} {reference[2]}"
        return f"copy {reference[1][0]} {reference[1][1]}"

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the synthesized netlists; do not edit\n")
        handle.write("set eco_cells {\n")
        for cell_name, master, pin, connections in order:
            pins = " ".join(f"{{{input_pin} {{{tcl_reference(reference)}}}}}"
                            for input_pin, reference in sorted(connections.items()))
            handle.write(f"  {{{cell_name} {master} {pin} {{{pins}}}}}\n")
        handle.write("}\nset eco_flops {\n")
        for name in added_flops:
            master = new.cells[name]["type"]
            twin = SCAN_TWIN.get(master)
            if twin is None:
                fail(f"flop {name} is a {master}, which has no scan twin here")
            pins = " ".join(f"{{{pin} {{{tcl_reference(reference)}}}}}"
                            for pin, reference in sorted(flops[name].items()) if pin not in ("CLK", "RESET_B"))
            handle.write(f"  {{{{{name}}} {twin} {{{pins}}} {{{' '.join('{' + s + '}' for s in siblings(name))}}}}}\n")
        handle.write("}\nset eco_reconnect {\n")
        for name, pin, reference in reconnect:
            handle.write(f"  {{{{{name}}} {pin} {{{tcl_reference(reference)}}}}}\n")
        handle.write("}\nset eco_dead {\n")
        for name in sorted(dead):
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"changed pins {len(changed)}\n")
        handle.write(f"added flops {len(added_flops)}\n")
        handle.write(f"reconnected pins {len(reconnect)}\n")
        handle.write(f"copied cells {len(order)}\n")
        handle.write(f"reused nets {len(reused)}\n")
        handle.write(f"dead cells {len(dead)}\n")
        for root in changed:
            handle.write(f"changed {root[0]} {root[1]}\n")
    print(open(args.report).read().split("changed ", 1)[0] if False else "".join(
        line for line in open(args.report) if not line.startswith("changed ") or line.startswith("changed pins")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
