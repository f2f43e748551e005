# ---------------------------------------------------------------------------
# register_diff.py : registers whose inputs differ between two netlists
# ---------------------------------------------------------------------------
# Usage: python3 eco/register_diff.py [--layout] LIBERTY BEFORE.v AFTER.v
# Reads two synthesized netlists of the same top and compares the logic in
# front of every register pin by its function of the registers, ports and
# macro outputs that it reads, so that net and gate names and the gates
# that synthesis chose do not matter. The function is sampled on 512
# patterns drawn from each input's name, so equal names get equal patterns
# in both netlists. Prints one line for each register that is new, gone or
# fed differently, with the pins that differ and what the changed logic
# reads in the second netlist. Exits 1 when a netlist or cell can't be read.
# With --layout, AFTER is a layout's netlist: only the pins that BEFORE's
# register has are compared, scan pins apart, spare flops are left out,
# and the exit status is 1 when any register differs.

import hashlib
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
REGISTER = re.compile(r"__(s?e?df\w*|dlx\w*|s?dlclkp)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "LO", "HI", "SUM", "COUT", "GCLK"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    drivers = {}
    for master, name, pins in CELL.findall(body):
        if master in ("input", "output", "wire", "inout"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name.strip()] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS or pin.startswith("dout"):
                drivers[net] = (name.strip(), pin)
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells, drivers


def read_functions(path):
    with open(path) as handle:
        text = handle.read()
    functions = {}
    for cell in re.split(r"\n\s*cell \(", text)[1:]:
        name = cell.split(")")[0].strip('"')
        for pin, function in re.findall(r'pin \("?(\w+)"?\)\s*\{[^{}]*?function : "([^"]+)"', cell, re.S):
            expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
            functions.setdefault(name, {})[pin] = compile(expression, name, "eval")
    return functions


def pattern(name):
    digest = b"".join(hashlib.sha256(f"{name}/{index}".encode()).digest() for index in range(WIDTH // 256))
    return int.from_bytes(digest, "little")


class Cones:
    def __init__(self, cells, drivers, functions):
        self.cells = cells
        self.drivers = drivers
        self.functions = functions
        self.memo = {}

    # Sampled function of a net, and the registers and ports it reads
    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = (pattern(f"loop {net}"), frozenset())
        driver = self.drivers.get(net)
        if driver is None:
            result = (pattern(f"port {net}"), frozenset([net]))
        else:
            name, pin = driver
            master, connections = self.cells[name]
            if REGISTER.search(master) or "sram" in master:
                result = (pattern(f"{name}/{pin}"), frozenset([name]))
            elif master not in self.functions or pin not in self.functions[master]:
                sys.exit(f"no function for {master} {pin}")
            else:
                values = {"__builtins__": {}}
                leaves = set()
                for input_pin, input_net in connections.items():
                    if input_pin in OUTPUTS:
                        continue
                    value, reads = self.net(input_net)
                    values[input_pin] = value
                    leaves |= reads
                value = eval(self.functions[master][pin], values)
                if not connections.keys() - OUTPUTS:
                    value = MASK if value else 0
                result = (value & MASK, frozenset(leaves))
        self.memo[net] = result
        return result


def register_inputs(cells, cones):
    inputs = {}
    for name, (master, connections) in cells.items():
        if not REGISTER.search(master):
            continue
        inputs[name] = {pin: cones.net(net) for pin, net in connections.items() if pin not in OUTPUTS}
    return inputs


def main():
    arguments = sys.argv[1:]
    layout = arguments[:1] == ["--layout"]
    if layout:
        arguments = arguments[1:]
    if len(arguments) != 3:
        sys.exit("usage: register_diff.py [--layout] LIBERTY BEFORE.v AFTER.v")
    functions = read_functions(arguments[0])
    before_cells, before_drivers = read_netlist(arguments[1])
    after_cells, after_drivers = read_netlist(arguments[2])
    before = register_inputs(before_cells, Cones(before_cells, before_drivers, functions))
    after = register_inputs(after_cells, Cones(after_cells, after_drivers, functions))

    changed = 0
    for name in sorted(set(before) | set(after)):
        if name not in after:
            print(f"REGISTER gone {name}")
            changed += 1
            continue
        if name not in before:
            if layout and name.startswith("spare_"):
                continue
            print(f"REGISTER new {name} {after_cells[name][0]}")
            changed += 1
            continue
        compared = sorted(before[name]) if layout else sorted(after[name])
        pins = [pin for pin in compared if before[name].get(pin, (None,))[0] != after[name].get(pin, (None,))[0]]
        if pins:
            reads = sorted(set().union(*(after[name][pin][1] for pin in pins)))
            print(f"REGISTER changed {name} pins {','.join(pins)} reads {' '.join(reads)}")
            changed += 1
    print(f"REGISTERS {len(after)} compared, {changed} differ")
    if layout and changed:
        sys.exit(1)


if __name__ == "__main__":
    main()
