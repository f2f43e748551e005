#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_break.py : netlist copy with two scan links swapped
# ---------------------------------------------------------------------------
import argparse
import re
import sys

from scan_chains import read_chains


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def scan_data_pin(netlist, instance):
    """Span of the net on the SCD pin of one instance."""
    header = re.search(r"^\s*\S+\s+" + re.escape(verilog_name(instance)) + r"\s*\(", netlist, re.MULTILINE)
    if header is None:
        sys.exit(f"{instance} not found in the netlist")
    end = netlist.index(";", header.end())
    pin = re.compile(r"\.SCD\(\s*(\\\S+ |[^\s)]+)\s*\)").search(netlist, header.end(), end)
    if pin is None:
        sys.exit(f"{instance} has no SCD connection")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser(description="Swap the SCD nets of two neighbouring flops of one chain.")
    parser.add_argument("netlist", help="stitched gate-level netlist")
    parser.add_argument("chain_list", help="scan_chains.txt written by the stitch")
    parser.add_argument("output", help="broken netlist to write")
    parser.add_argument("--chain", type=int, default=3, help="chain to break")
    args = parser.parse_args()

    flops = [instance for _, instance in sorted(read_chains(args.chain_list)[args.chain])]
    position = len(flops) // 2
    first, second = flops[position], flops[position + 1]

    # The first flop then holds its own output and the chain is one shorter.
    netlist = open(args.netlist).read()
    first_span = scan_data_pin(netlist, first)
    second_span = scan_data_pin(netlist, second)
    first_net = netlist[slice(*first_span)]
    second_net = netlist[slice(*second_span)]
    for (start, stop), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
        netlist = netlist[:start] + net + netlist[stop:]
    open(args.output, "w").write(netlist)

    print(f"chain {args.chain}: SCD of {first} (position {position}) and {second} swapped: "
          f"{first_net.strip()} <-> {second_net.strip()}")


if __name__ == "__main__":
    main()
