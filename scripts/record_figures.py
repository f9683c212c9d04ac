#!/usr/bin/env python3
"""Writes a level's main sign-off figures into runs/signoff.csv from its report.

usage: scripts/record_figures.py LEVEL [REPORT]   (REPORT defaults to build/signoff/LEVEL/report.json)
"""
import csv
import json
import sys
from pathlib import Path

FIGURES = [
    "bench_resource_cycles", "cell_area_um2", "core_area_um2", "die_area_um2",
    "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
    "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip())
    level = sys.argv[1]
    report = Path(sys.argv[2] if len(sys.argv) == 3 else f"build/signoff/{level}/report.json")
    figures = json.loads(report.read_text())["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"record_figures: {report} has no {', '.join(missing)}")

    table = Path("runs/signoff.csv")
    with table.open() as handle:
        rows = [row for row in csv.DictReader(handle) if row["name"] != level]
    for name in FIGURES:
        value = figures[name]
        text = str(int(value)) if float(value).is_integer() else f"{value:.6g}"
        rows.append({"name": level, "figure": name, "value": text})
    rows.sort(key=lambda row: (row["name"], row["figure"]))
    with table.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"record_figures: {len(FIGURES)} figures of {level} from {report}")


if __name__ == "__main__":
    main()
