#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_to_enable.py : latch clock gates turned into flop enables
# ---------------------------------------------------------------------------
# Reads and writes RTLIL. A latch clock gate opens during the low phase, so a
# flop behind it takes D at a rising edge exactly when the gate's enable is
# high before that edge. Each such flop is moved to the ungated clock with
# that enable, which lets the proof run with one solver step a cycle.

import re
import sys

WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe",
               "$sdff": "$sdffe", "$dffsr": "$dffsre"}
ENABLED = set(WITH_ENABLE.values()) | {"$sdffce"}


def parse_cells(lines):
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"^  cell (\S+) (\S+)$", lines[index])
        if match:
            start = index
            while lines[index] != "  end":
                index += 1
            body = lines[start:index + 1]
            ports = {}
            params = {}
            for line in body:
                connect = re.match(r"^    connect \\(\S+) (.+)$", line)
                if connect:
                    ports[connect.group(1)] = connect.group(2)
                param = re.match(r"^    parameter \\(\S+) (.+)$", line)
                if param:
                    params[param.group(1)] = param.group(2)
            cells.append({"type": match.group(1), "name": match.group(2), "start": start,
                          "end": index, "ports": ports, "params": params})
        index += 1
    return cells


def convert(lines):
    cells = parse_cells(lines)

    # gates: a latch open while the clock is low, and an AND of clock and latch
    latches = {}
    for cell in cells:
        if cell["type"] == "$dlatch" and cell["params"].get("EN_POLARITY", "").endswith("0"):
            latches[cell["ports"]["Q"]] = (cell["ports"]["EN"], cell["ports"]["D"])
    gates = {}
    for cell in cells:
        if cell["type"] != "$and":
            continue
        a, b = cell["ports"]["A"], cell["ports"]["B"]
        for clock, latch in ((a, b), (b, a)):
            if latch in latches and latches[latch][0] == clock:
                gates[cell["ports"]["Y"]] = (clock, latches[latch][1])
    if not gates:
        sys.exit("gate_to_enable: no clock gate found")

    edits = {}
    extra = []
    moved = 0
    for number, cell in enumerate(cells):
        clock = cell["ports"].get("CLK")
        if clock not in gates:
            continue
        if cell["type"] not in WITH_ENABLE and cell["type"] not in ENABLED:
            sys.exit("gate_to_enable: cell %s of type %s behind a gate" % (cell["name"], cell["type"]))
        ungated, enable = gates[clock]
        body = lines[cell["start"]:cell["end"] + 1]
        body = [line.replace("connect \\CLK " + clock, "connect \\CLK " + ungated) for line in body]
        if cell["type"] in WITH_ENABLE:
            body[0] = "  cell %s %s" % (WITH_ENABLE[cell["type"]], cell["name"])
            body.insert(1, "    parameter \\EN_POLARITY 1")
            body.insert(-1, "    connect \\EN " + enable)
        else:
            old = cell["ports"]["EN"]
            wire = "$gate_enable$%d" % number
            if cell["params"].get("EN_POLARITY", "1").endswith("0"):
                extra += ["  wire %s$inverted" % wire,
                          "  cell $not $gate_not$%d" % number,
                          "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1", "    parameter \\Y_WIDTH 1",
                          "    connect \\A " + old, "    connect \\Y %s$inverted" % wire, "  end"]
                own = wire + "$inverted"
            else:
                own = old
            extra += ["  wire " + wire,
                      "  cell $and $gate_and$%d" % number,
                      "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                      "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                      "    connect \\A " + enable, "    connect \\B " + own, "    connect \\Y " + wire, "  end"]
            body = [re.sub(r"^    parameter \\EN_POLARITY .*$", "    parameter \\EN_POLARITY 1", line)
                    for line in body]
            body = [line.replace("connect \\EN " + old, "connect \\EN " + wire) for line in body]
        edits[cell["start"]] = (cell["end"], body)
        moved += 1

    output = []
    index = 0
    while index < len(lines):
        if index in edits:
            end, body = edits[index]
            output += body
            index = end + 1
            continue
        output.append(lines[index])
        index += 1

    output += extra
    sys.stderr.write("gate_to_enable: %d gates, %d flops moved to enables\n" % (len(gates), moved))
    return output


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_to_enable.py IN.il OUT.il")
    with open(sys.argv[1]) as source:
        lines = source.read().split("\n")

    # each module on its own, so that new cells stay in their module
    output = []
    module = None
    for line in lines:
        if module is None:
            output.append(line)
            if line.startswith("module "):
                module = []
        elif line == "end":
            output += convert(module) if any(re.match(r"^  cell \$dlatch ", text) for text in module) else module
            output.append(line)
            module = None
        else:
            module.append(line)
    with open(sys.argv[2], "w") as target:
        target.write("\n".join(output))


if __name__ == "__main__":
    main()
