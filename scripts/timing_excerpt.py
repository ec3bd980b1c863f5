"""Short excerpt of the sign-off run's timing reports: the worst setup and hold path of each mode and
corner, one line each, then the worst setup path at the slow corner and the worst hold path at the
fast corner of the func mode in full.

Usage: python3 scripts/timing_excerpt.py build/signoff/ntm/timing runs/run6_timing.txt

Fails (exit 1) when a report is missing or holds no path with a slack.
"""
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    """Each path of a report as (slack, lines)."""
    text = report.read_text().splitlines()
    found, current = [], []
    for line in text:
        if line.startswith("Startpoint:") and current:
            current = []
        current.append(line)
        match = SLACK.match(line)
        if match:
            found.append((float(match.group(1)), current))
            current = []
    return found


def field(lines, name):
    for line in lines:
        if line.startswith(name):
            return line.split(":", 1)[1].strip()
    return "?"


def main():
    timing, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    summary, full, missing = [], [], []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.exists():
                    missing.append(str(report))
                    continue
                found = paths(report)
                if not found:
                    missing.append(f"{report} (no path)")
                    continue
                slack, lines = min(found, key=lambda item: item[0])
                summary.append(f"{mode:5} {corner} {check:5} {slack * 1000:9.1f} ps  "
                               f"{field(lines, 'Startpoint')} -> {field(lines, 'Endpoint')}")
                if mode == "func" and (corner, check) in (("SS", "setup"), ("FF", "hold")):
                    full.append(f"Worst {check} path, {mode} at {corner}:\n")
                    full.extend(lines)
                    full.append("")
    if missing:
        for item in missing:
            print(f"FAIL timing_excerpt missing {item}")
        return 1
    header = [
        "Worst setup and hold path of each mode and corner, from the sign-off run's timing reports",
        f"({timing}/MODE/CORNER/setup.rpt and hold.rpt), written by scripts/timing_excerpt.py.",
        "Slack in ps; paths that touch the SRAM macros rest on their abstract timing views (estimates).",
        "",
    ]
    out.write_text("\n".join(header + summary + [""] + full) + "\n")
    print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
