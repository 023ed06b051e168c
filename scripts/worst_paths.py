#!/usr/bin/env python3
# Worst paths of a sign-off run

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
KINDS = (("setup", "setup.rpt"), ("hold", "hold.rpt"))

STAGE = re.compile(r"^\s+(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?")
EXTERNAL = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*(input|output) external delay")
EDGE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"worst_paths: FAIL {message}")
    sys.exit(1)


def read_paths(report):
    text = report.read_text()
    blocks = [block for block in text.split("Startpoint: ")[1:]]
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        slack_line = next((SLACK.match(line) for line in lines if SLACK.match(line)), None)
        if end_line is None or slack_line is None:
            fail(f"{report}: a path without endpoint or slack")
        end = end_line.split()[1]
        group_line = next((line for line in lines if line.startswith("Path Group: ")), "Path Group: none")

        # Split the path into launch clock, data and capture clock
        sections = [[]]
        external = {}
        edges = []
        for line in lines:
            match = EDGE.match(line)
            if match:
                edges.append(float(match.group(2)))
            if "data arrival time" in line:
                sections.append([])
                continue
            match = EXTERNAL.match(line)
            if match:
                external[match.group(3)] = float(match.group(1))
                sections[-1].append(("external", None, float(match.group(2))))
                continue
            match = STAGE.match(line)
            if match:
                sections[-1].append((match.group(6), match.group(7), float(match.group(4)), float(match.group(5)), float(match.group(2) or 0)))
        launch = [stage for stage in sections[0]]
        capture = sections[1] if len(sections) > 1 else []
        try:
            data_start = max(index for index, stage in enumerate(launch) if stage[0] == "external" or stage[0].endswith(("/CLK", "/CLKN")) or "/clk" in stage[0])
        except ValueError:
            data_start = 0
        clocks = [stage for stage in launch[:data_start + 1] if stage[0] != "external" and (stage[0].endswith(("/CLK", "/CLKN")) or "/clk" in stage[0])]
        clock_arrival = clocks[-1][3] if clocks else 0.0
        data = [stage for stage in launch[data_start + 1:] if stage[0] != "external"]
        capture_clock = [stage for stage in capture if stage[0] != "external" and len(stage) == 5]
        capture_arrival = None
        for stage in capture_clock:
            if stage[0].endswith(("/CLK", "/CLKN")) or "/clk" in stage[0]:
                capture_arrival = stage[3] - (edges[-1] if len(edges) > 1 else 0.0)
        cells = [stage for stage in data if stage[1] is not None]
        worst = max(cells, key=lambda stage: stage[2]) if cells else None
        wire_cap = max((stage[4] for stage in cells), default=0.0)
        paths.append({
            "group": group_line.split()[2],
            "start": start,
            "end": end,
            "slack": float(slack_line.group(1)),
            "depth": len(cells),
            "launch": clock_arrival,
            "capture": capture_arrival,
            "external": external,
            "worst": worst,
            "cap": wire_cap,
        })
    return paths


def main():
    if len(sys.argv) != 2:
        fail("usage: worst_paths.py SIGNOFF_RUN_FOLDER")
    folder = Path(sys.argv[1])
    print(f"worst_paths: reading {folder}")
    for mode in MODES:
        for corner in CORNERS:
            for kind, name in KINDS:
                report = folder / "timing" / mode / corner / name
                if not report.exists():
                    fail(f"no report {report}")
                paths = read_paths(report)
                if not paths:
                    fail(f"no path in {report}")
                print(f"{mode} {corner} {kind}")
                for path in sorted(paths, key=lambda path: path["slack"])[:5]:
                    budget = " ".join(f"{key} delay {value * 1000:.0f} ps" for key, value in path["external"].items())
                    capture = "port" if path["capture"] is None else f"{path['capture'] * 1000:.1f}"
                    worst = path["worst"]
                    worst_text = f"{worst[1]} {worst[2] * 1000:.1f} ps" if worst else "none"
                    print(f"  {path['slack'] * 1000:7.2f} ps  {path['group']}  {path['start']} -> {path['end']}  "
                          f"stages {path['depth']}, clock {path['launch'] * 1000:.1f} / {capture} ps, "
                          f"largest {worst_text}, largest load {path['cap']:.1f} fF{', ' + budget if budget else ''}")


if __name__ == "__main__":
    main()
