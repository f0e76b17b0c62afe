#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

DRIVER = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?")
LOAD = re.compile(r"^\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?")
EDGE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
FIGURES = ["setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "utilisation_pct",
           "placed_cells", "cell_area_um2", "wire_length_um", "router_violations", "power_mw",
           "die_area_um2"]


def paths(report):
    text = report.read_text()
    for block in text.split("Startpoint: ")[1:]:
        yield block


def parse_path(block):
    lines = block.splitlines()
    start = lines[0].split(" (")[0].strip()
    end = next(line.split(":", 1)[1].split(" (")[0].strip() for line in lines if line.startswith("Endpoint:"))
    check = next((line.strip(" ()") for line in lines[1:4] if "check" in line), "")
    slack = None
    edges = []
    launch = capture = None
    cell = (0.0, "")
    wire = (0.0, "")
    arrived = False
    in_data = False
    for line in lines:
        edge = EDGE.match(line)
        if edge:
            edges.append(float(edge.group(2)))
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
            continue
        if "data arrival time" in line:
            arrived = True
            continue
        driver = DRIVER.match(line)
        load = None if driver else LOAD.match(line)
        if driver:
            delay, time, pin = float(driver.group(4)), float(driver.group(5)), driver.group(6)
            cell_name = driver.group(7) or ""
        elif load:
            delay, time, pin = float(load.group(2)), float(load.group(3)), load.group(4)
            cell_name = load.group(5) or ""
        else:
            continue
        if not arrived:
            if not in_data and (pin == start or pin.startswith(start + "/")):
                if pin.startswith(start + "/") and edges:
                    launch = time - edges[0]
                in_data = True
                continue
            if in_data:
                if driver and delay > cell[0]:
                    cell = (delay, f"{pin} ({cell_name})")
                if load:
                    wire = (delay, pin)
        elif capture is None and len(edges) >= 2 and pin.startswith(end + "/"):
            capture = time - edges[-1]
    return {
        "start": start, "end": end, "check": check, "slack": slack,
        "launch": launch, "capture": capture, "cell": cell, "wire": wire,
    }


def worst(report):
    found = [parse_path(block) for block in paths(report)]
    found = [path for path in found if path["slack"] is not None]
    if not found:
        raise SystemExit(f"record: no path with a slack in {report}")
    return min(found, key=lambda path: path["slack"])


def number(value):
    return "n/a" if value is None else f"{value:.3f}"


def table(header, rows):
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Tables of a run record from a sign-off output folder")
    parser.add_argument("out", type=Path)
    parser.add_argument("--previous", type=Path)
    parser.add_argument("--commit", default="")
    args = parser.parse_args()

    report = json.loads((args.out / "report.json").read_text())
    print(f"Sign-off verdict: {report['verdict']} (report of {args.out.name}"
          + (f", commit {args.commit}" if args.commit else "") + ")\n")

    rows = []
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        rows.append([name, check["status"], f"{passed} of {len(items)}"])
    print(table(["check", "status", "items passed"], rows))
    print()

    for kind in ("setup", "hold"):
        rows = []
        for mode in sorted((args.out / "timing").iterdir()):
            for corner in sorted(mode.iterdir()):
                rpt = corner / f"{kind}.rpt"
                if not rpt.exists():
                    raise SystemExit(f"record: {rpt} is missing")
                path = worst(rpt)
                rows.append([
                    mode.name, corner.name.split("_")[0], number(path["slack"]), path["start"], path["end"],
                    number(path["launch"]), number(path["capture"]),
                    f"{path['cell'][0]:.3f} {path['cell'][1]}", f"{path['wire'][0]:.3f} {path['wire'][1]}",
                ])
        print(f"Worst {kind} path per mode and corner, in ns. Latencies are the clock's arrival at the"
              " launching and capturing register. A stage's delay is its cell's with the wire into that cell,"
              " as the reports give it.\n")
        print(table(["mode", "corner", "slack", "startpoint", "endpoint", "launch", "capture",
                     "largest stage", "wire into endpoint"], rows))
        print()

    if args.previous:
        before = json.loads((args.previous / "report.json").read_text())
        rows = []
        for name, check in report["checks"].items():
            old = before["checks"].get(name, {}).get("status", "absent")
            if old != check["status"]:
                rows.append([name, old, check["status"]])
        if rows:
            print(f"Classes that changed against {args.previous.name}:\n")
            print(table(["check", "before", "now"], rows))
            print()
        rows = []
        for figure in FIGURES:
            old = before["figures"].get(figure)
            new = report["figures"].get(figure)
            if old is not None or new is not None:
                rows.append([figure, "n/a" if old is None else f"{old:.4g}", "n/a" if new is None else f"{new:.4g}"])
        print(table(["figure", "before", "now"], rows))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
