#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# splice_def.py : puts the changed nets' new routes into the unrouted DEF
# ---------------------------------------------------------------------------
# Part of the trial route of the changed nets alone (run record 23), called
# by route_changed.tcl.
# Usage: splice_def.py UNROUTED.def CHANGED.def NETS.txt RELEASED.txt OUT.def
#
# UNROUTED.def is the ECO stage's layout with release 1.1's wires on every
# net but the changed ones. CHANGED.def is the same layout from the second
# session, where only the changed nets have wires. Each changed net's entry
# in the NETS section of the first is replaced by its entry in the second;
# everything else is copied as it is. A changed net that the second file
# does not route (with two pins or more), a routed net there that is not
# listed as changed, or a listed net that the unrouted DEF lacks stops the
# splice.
# ---------------------------------------------------------------------------
import sys


def net_entries(path):
    """Lines before the NETS section, the entries by name in order, lines after."""
    before, entries, order, after = [], {}, [], []
    state = "before"
    current = None
    with open(path) as handle:
        for line in handle:
            if state == "before":
                before.append(line)
                if line.startswith("NETS "):
                    state = "nets"
                continue
            if state == "nets":
                if line.startswith("END NETS"):
                    state = "after"
                    after.append(line)
                    continue
                if current is None:
                    stripped = line.strip()
                    if not stripped.startswith("- "):
                        raise SystemExit(f"{path}: unexpected line in NETS: {line.rstrip()}")
                    name = stripped.split()[1]
                    current = [line]
                else:
                    current.append(line)
                if line.rstrip().endswith(";"):
                    entries[name] = current
                    order.append(name)
                    current = None
                continue
            after.append(line)
    if state != "after" or current is not None:
        raise SystemExit(f"{path}: NETS section not closed")
    return before, entries, order, after


def routed(entry):
    return any("+ ROUTED" in line or "+ FIXED" in line for line in entry)


def main():
    unrouted_path, changed_path, list_path, released_path, out_path = sys.argv[1:6]
    before, entries, order, after = net_entries(unrouted_path)
    _, new_entries, _, _ = net_entries(changed_path)
    listed = set()
    with open(list_path) as handle:
        for line in handle:
            if line.strip():
                listed.add(line.strip())

    released = set()
    with open(released_path) as handle:
        for line in handle:
            if line.strip():
                released.add(line.strip())
    new_routed = {name for name, entry in new_entries.items() if routed(entry)}
    lost = sorted(name for name in released if name not in new_routed)
    if lost:
        raise SystemExit(f"released nets without a new route: {' '.join(lost[:5])}")
    unknown = sorted(name for name in new_routed if name not in listed and name not in released)
    if unknown:
        raise SystemExit(f"routed nets not listed as changed: {' '.join(unknown[:5])}")
    missing = sorted(name for name in listed if name not in entries)
    if missing:
        raise SystemExit(f"changed nets missing from {unrouted_path}: {' '.join(missing[:5])}")
    # A changed net with two pins or more must have a route.
    open_nets = sorted(name for name in listed
                       if name not in new_routed and sum(line.count("(") for line in entries[name]) >= 2)
    if open_nets:
        raise SystemExit(f"changed nets left without a route: {' '.join(open_nets[:5])}")
    spliced = 0
    with open(out_path, "w") as out:
        out.writelines(before)
        for name in order:
            if name in new_routed:
                if name not in released and routed(entries[name]):
                    raise SystemExit(f"changed net {name} still has its old wires")
                out.writelines(new_entries[name])
                spliced += 1
            else:
                out.writelines(entries[name])
        out.writelines(after)
    print(f"SPLICE changed nets {len(listed)}, released nets {len(released)}, routed {spliced}")


if __name__ == "__main__":
    main()
