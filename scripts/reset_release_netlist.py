#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_release_netlist.py : core reset pins of a netlist, bypass copy
# ---------------------------------------------------------------------------
import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"

# Buffers and inverters, from pin A to X or Y, and clock gates
BUFFER = re.compile(r"(clk)?(buf|inv|dlybuf\w*|dlygate\w*|invlp)_\d+")
CLOCK_GATE = re.compile(r"s?dlclkp_\d+")

RESET_PINS = {"RESET_B": "1'b0", "SET_B": "1'b1"}

# Flops of the synchronizer whose output is the internal core reset. Their
# clear is the request itself, which may pulse.
CORE_RESET_SYNC = "u_reset_ctrl.u_core_reset_sync."

# Reset controller nets that the bench reads
CONTROLS = {
    "quiet_core": ("u_reset_ctrl.u_quiet_sync.sync_stage2_q", "Q"),
    "drain_flag": ("u_reset_ctrl.drain_q[1]", "Q"),
    "stream_reset_n": ("u_reset_ctrl.u_stream_reset_sync.sync_stage2_q", "Q"),
    "core_reset_request_n": ("u_reset_ctrl.u_core_reset_sync.sync_stage1_q", "RESET_B"),
    "core_reset_stream_n": ("u_reset_ctrl.u_core_reset_stream_sync.sync_stage2_q", "Q"),
    "core_reset_hold": ("u_reset_ctrl.core_reset_hold_q", "Q"),
}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)?\s*\)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_instances(path):
    """Cell type, instance name and pin nets of every instance."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = []
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if match is None or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3)) if net}
        instances.append((match.group(1), net_name(match.group(2)), pins))
    return instances


def clock_tree(instances, root, through_gates=True):
    """Every net reached from a clock port through buffers and clock gates."""
    nets = {root}
    growing = True
    while growing:
        growing = False
        for cell, _, pins in instances:
            base = cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else ""
            if BUFFER.fullmatch(base):
                source, sinks = pins.get("A"), [pins.get("X"), pins.get("Y")]
            elif CLOCK_GATE.fullmatch(base) and through_gates:
                source, sinks = pins.get("CLK"), [pins.get("GCLK")]
            else:
                continue
            if source in nets:
                for sink in sinks:
                    if sink and sink not in nets:
                        nets.add(sink)
                        growing = True
    return nets


def registers_on(instances, tree):
    """Flops clocked from the tree, with their reset pin or None."""
    found = []
    for cell, name, pins in instances:
        base = cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else ""
        if not base or CLOCK_GATE.fullmatch(base) or pins.get("CLK") not in tree or "Q" not in pins:
            continue
        reset = next((pin for pin in RESET_PINS if pin in pins), None)
        found.append((name, cell, reset))
    return found


def buffer_inputs(instances):
    """Input net of the buffer or inverter that drives each net."""
    drivers = {}
    for cell, _, pins in instances:
        base = cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else ""
        if BUFFER.fullmatch(base):
            for output in ("X", "Y"):
                if output in pins:
                    drivers[pins[output]] = pins.get("A")
    return drivers


def port_driven(drivers, net, ports):
    """Whether a net comes from a port through buffers and inverters alone."""
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        net = drivers[net]
    return net in ports


def reset_sources(instances):
    """Inputs of the buffer, inverter or multiplexer that drives each net."""
    sources = {}
    for cell, _, pins in instances:
        base = cell[len(CELL_PREFIX):] if cell.startswith(CELL_PREFIX) else ""
        if BUFFER.fullmatch(base):
            inputs = [pins.get("A")]
        elif base.startswith("mux2_"):
            inputs = [pins.get("A0"), pins.get("A1")]
        else:
            continue
        for output in ("X", "Y"):
            if output in pins:
                sources[pins[output]] = [net for net in inputs if net]
    return sources


def reaches(sources, net, target):
    """Whether a net is driven from the target net through that logic."""
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net == target:
            return True
        if net not in seen:
            seen.add(net)
            pending += sources.get(net, [])
    return False


def memories_on(instances, tree):
    """SRAM macros whose write port is clocked from the tree."""
    return [name for cell, name, pins in instances if cell.startswith("sky130_sram_") and pins.get("clk0") in tree]


def find_instance(instances, prefix):
    matches = [name for _, name, _ in instances if name == prefix or name.startswith(prefix + "$")]
    if len(matches) != 1:
        sys.exit(f"{prefix}: {len(matches)} instances found, expected one")
    return matches[0]


def write_registers(args):
    instances = read_instances(args.netlist)
    core_tree = clock_tree(instances, "core_clk")
    core = registers_on(instances, core_tree)
    memories = memories_on(instances, core_tree)
    stream = registers_on(instances, clock_tree(instances, "s_axis_aclk"))
    # Flops cleared straight from a reset port belong to the reset control,
    # not to the core.
    pins_of = {name: pins for _, name, pins in instances}
    drivers = buffer_inputs(instances)
    ports = {"core_rst_n", "s_axis_aresetn"}
    with_reset = []
    controls = []
    for register in core:
        name, _, reset = register
        if not reset:
            continue
        if name.startswith(CORE_RESET_SYNC) or port_driven(drivers, pins_of[name][reset], ports):
            controls.append(name)
        else:
            with_reset.append(register)
    if not with_reset:
        sys.exit(f"{args.netlist}: no core_clk register with a reset pin")

    # Stream side flops cleared by the stream copy of the core reset
    copy_sync = find_instance(instances, CONTROLS["core_reset_stream_n"][0])
    copy_net = pins_of[copy_sync]["Q"]
    sources = reset_sources(instances)
    copies = [(name, cell, reset) for name, cell, reset in stream
              if reset and name != copy_sync and reaches(sources, pins_of[name][reset], copy_net)]
    if not copies:
        sys.exit(f"{args.netlist}: no s_axis_aclk register cleared by the stream copy of the core reset")

    lines = [
        f"// Written by scripts/reset_release_netlist.py from {args.netlist}",
        f"// core_clk registers: {len(core)}, {len(with_reset)} with a reset pin in the core",
        f"// s_axis_aclk registers: {len(stream)}",
        "// Reset control flops left out: " + ", ".join(controls),
        "",
        f"localparam int REGISTERS = {len(with_reset)};",
        f"localparam int MEMORIES  = {len(memories)};",
        f"localparam int COPIES    = {len(copies)};",
        "",
        "logic  register_reset [REGISTERS];",
        "logic  register_clock [REGISTERS];",
        "logic  register_value [REGISTERS];",
        "logic  reset_value    [REGISTERS];",
        "string register_name  [REGISTERS];",
        "logic  memory_clock   [MEMORIES];",
        "logic  memory_select  [MEMORIES];",
        "logic  memory_write   [MEMORIES];",
        "string memory_name    [MEMORIES];",
        "logic  copy_value     [COPIES];",
        "logic  copy_reset     [COPIES];",
        "string copy_name      [COPIES];",
        "",
    ]
    for signal, (prefix, pin) in CONTROLS.items():
        lines.append(f"assign {signal} = dut.{verilog_name(find_instance(instances, prefix))}.{pin};")
    lines.append("")
    for index, (name, _, reset) in enumerate(with_reset):
        reference = "dut." + verilog_name(name)
        lines += [
            f"assign register_reset[{index}] = {reference}.{reset};",
            f"assign register_clock[{index}] = {reference}.CLK;",
            f"assign register_value[{index}] = {reference}.Q;",
        ]
    for index, name in enumerate(memories):
        reference = "dut." + verilog_name(name)
        lines += [
            f"assign memory_clock[{index}] = {reference}.clk0;",
            f"assign memory_select[{index}] = !{reference}.csb0;",
            f"assign memory_write[{index}] = !{reference}.web0;",
        ]
    for index, (name, _, _) in enumerate(copies):
        lines.append(f"assign copy_value[{index}] = dut.{verilog_name(name)}.Q;")
    lines += ["", "initial begin"]
    for index, (name, _, reset) in enumerate(with_reset):
        lines.append(f"  reset_value[{index}] = {RESET_PINS[reset]};")
        lines.append(f"  register_name[{index}] = \"{name}\";")
    for index, name in enumerate(memories):
        lines.append(f"  memory_name[{index}] = \"{name}\";")
    for index, (name, _, reset) in enumerate(copies):
        lines.append(f"  copy_reset[{index}] = {RESET_PINS[reset]};")
        lines.append(f"  copy_name[{index}] = \"{name}\";")
    lines.append("end")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    spares = sum(1 for name, _, _ in with_reset if name.startswith("spare_"))
    print(f"{len(core)} core_clk registers, {len(with_reset)} with a reset pin in the core "
          f"({spares} of them spare flops), {len(memories)} memories, {len(stream)} registers on s_axis_aclk, "
          f"{len(copies)} of them cleared by the stream copy of the core reset")
    print("reset control flops left out: " + ", ".join(controls))


def connect(text, instance, pin_pattern, net):
    """Text with the matching pins of one instance moved to another net."""
    header = re.compile(r"^\s*\w+\s+" + re.escape(verilog_name(instance)) + r"\s*\(", re.MULTILINE).search(text)
    end = text.index(";", header.end())
    pins = re.compile(r"\.(" + pin_pattern + r")\(\s*(\\\S+ |[^()]*?)\s*\)")
    body, count = pins.subn(lambda pin: f".{pin.group(1)}({net})", text[header.end():end])
    if count == 0:
        sys.exit(f"{instance}: no pin matches {pin_pattern}")
    return text[:header.end()] + body + text[end:]


def release_hold(text, instances):
    """Text with the core reset hold kept clear, as in release 1.1."""
    hold = find_instance(instances, CONTROLS["core_reset_hold"][0])
    return connect(text, hold, "D", "1'b0"), hold


def write_unheld(args):
    """Copy without the core reset hold and with the synchronizer intact."""
    instances = read_instances(args.netlist)
    text, hold = release_hold(open(args.netlist).read(), instances)
    with open(args.output, "w") as copy:
        copy.write(text)
    print(f"data input of {hold} tied low")


def write_bypass(args):
    """Copy in which the core reset is taken straight from its request.

    The hold is kept clear as well, since it would keep the request from
    being removed at all. Two ungated core registers also get their data
    inputs tied high, so that each takes a value once it is clocked out of
    reset. The second is cleared by the synchronized stream reset instead of
    the core reset, so that it is not cleared again when the quiet flag
    arrives and keeps its value.
    """
    instances = read_instances(args.netlist)
    text, hold = release_hold(open(args.netlist).read(), instances)
    pins_of = {name: pins for _, name, pins in instances}
    stage2 = find_instance(instances, CORE_RESET_SYNC + "sync_stage2_q")
    output, request = pins_of[stage2]["Q"], pins_of[stage2]["RESET_B"]
    stream_reset = pins_of[find_instance(instances, CONTROLS["stream_reset_n"][0])]["Q"]

    # Loads of the synchronizer output, but not scan data pins, so that the
    # chains stay as stitched
    loads = {}
    for _, name, pins in instances:
        moved = [pin for pin, net in pins.items() if net == output and pin != "SCD"]
        if moved and name != stage2:
            loads[name] = moved
    if not loads:
        sys.exit(f"{stage2}: output {output} has no load")
    for name, moved in loads.items():
        text = connect(text, name, "|".join(moved), verilog_name(request))

    ungated = clock_tree(instances, "core_clk", through_gates=False)
    stuck = [name for name, _, reset in registers_on(instances, ungated)
             if reset == "RESET_B" and not name.startswith("u_reset_ctrl.")][:2]
    if len(stuck) < 2:
        sys.exit(f"{args.netlist}: fewer than two ungated core registers with a reset")
    for name in stuck:
        text = connect(text, name, "D", "1'b1")
    text = connect(text, stuck[1], "RESET_B", verilog_name(stream_reset))

    with open(args.output, "w") as copy:
        copy.write(text)
    print(f"{len(loads)} loads of {output} moved to {request}, data input of {hold} tied low, "
          f"data inputs of {stuck[0]} and {stuck[1]} tied high, reset of {stuck[1]} moved to {stream_reset}")


def main():
    parser = argparse.ArgumentParser(description="Core reset pins of a netlist, or a copy without the core reset synchronizer.")
    commands = parser.add_subparsers(dest="command", required=True)
    registers = commands.add_parser("registers", help="include file with every core_clk register's reset pin")
    registers.add_argument("netlist")
    registers.add_argument("output")
    bypass = commands.add_parser("bypass", help="netlist copy with the core reset taken straight from its request")
    bypass.add_argument("netlist")
    bypass.add_argument("output")
    unheld = commands.add_parser("unheld", help="netlist copy without the core reset hold")
    unheld.add_argument("netlist")
    unheld.add_argument("output")
    args = parser.parse_args()
    if args.command == "registers":
        write_registers(args)
    elif args.command == "unheld":
        write_unheld(args)
    else:
        write_bypass(args)


if __name__ == "__main__":
    main()
