#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# worst_paths.py : worst paths of a sign-off timing report
# ---------------------------------------------------------------------------

import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"\nEndpoint: (\S+)", block).group(1)
        group = re.search(r"\nPath Group: (\S+)", block).group(1)
        slack = re.search(r"\n\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if slack is None:
            raise SystemExit(f"no slack line for the path from {start} to {end}")
        lines = block.split("\n")
        arrival = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")][0]

        # The data path starts at the launching clock pin
        launch = max(index for index, line in enumerate(lines[:arrival]) if re.search(r"/CLK \(|\(in\)$", line) is not None)
        stages = []
        for line in lines[launch + 1:arrival]:
            match = re.search(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s*(\(\S+\))?", line)
            if match:
                stages.append((float(match.group(1)), match.group(3), (match.group(4) or "").strip("()")))
        setup = re.search(r"\n\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+library (setup|hold) time", block)
        worst_stage = max(stages, key=lambda stage: stage[0]) if stages else (0.0, "-", "")
        yield {
            "start": start,
            "end": end,
            "group": group,
            "slack": float(slack.group(1)),
            "stage": worst_stage,
            "stages": len(stages),
            "library": float(setup.group(1)) if setup else None,
        }


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: worst_paths.py REPORT [COUNT]")
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    found = sorted(paths(open(sys.argv[1]).read()), key=lambda path: path["slack"])
    if not found:
        raise SystemExit(f"no path in {sys.argv[1]}")
    for path in found[:count]:
        delay, pin, cell = path["stage"]
        library = "" if path["library"] is None else f", library check {path['library']:.3f}"
        print(f"{path['slack']:+.3f}  {path['group']}  {path['start']} -> {path['end']}")
        print(f"        {path['stages']} stages, largest {delay:.3f} ns at {pin} ({cell}){library}")


main()
