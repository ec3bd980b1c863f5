"""Short excerpt of the sign-off run's timing reports: the worst setup and hold path of each mode and
corner, one line each, the worst setup and hold slack of the endpoints that scan_en starts in the
shift mode at the slow and fast corners, then in full the worst setup path at the slow corner and
the worst hold path at the fast corner of the func mode, and the worst setup path of the shift mode
at the slow and fast corners.

Usage: python3 scripts/timing_excerpt.py build/signoff/ntm/timing runs/run6_timing.txt

Fails (exit 1) when a report is missing or holds no path with a slack, or when the timing facts
of the shift mode hold no setup or no hold endpoint started by scan_en.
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


def scan_enable_rows(folder):
    """Setup and hold endpoints that scan_en starts, as {side: [(slack ns, endpoint)]}, from the
    slack rows of the sign-off session's facts (slack, side, role, port, slack, endpoint, start)."""
    found = {"max": [], "min": []}
    for facts in sorted(folder.glob("*.tsv")):
        for line in facts.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and len(fields) >= 7 and fields[6] == "scan_en":
                found[fields[1]].append((float(fields[4]), fields[5]))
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
                if (mode, corner, check) in (("func", "SS", "setup"), ("func", "FF", "hold"),
                                             ("shift", "SS", "setup"), ("shift", "FF", "setup")):
                    full.append(f"Worst {check} path, {mode} at {corner}:\n")
                    full.extend(lines)
                    full.append("")
    scan_enable = []
    for corner in ("SS", "FF"):
        found = scan_enable_rows(timing / "shift" / corner)
        for side, check in (("max", "setup"), ("min", "hold")):
            if not found[side]:
                missing.append(f"{timing}/shift/{corner} (no {check} endpoint started by scan_en)")
                continue
            slack, end = min(found[side])
            scan_enable.append(f"shift {corner} {check:5} {slack * 1000:9.1f} ps  scan_en -> {end}  "
                               f"({len(found[side])} endpoints)")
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
    scan_header = ["Worst endpoint that scan_en starts in the shift mode (timing/shift/CORNER/*.tsv):", ""]
    out.write_text("\n".join(header + summary + [""] + scan_header + scan_enable + [""] + full) + "\n")
    print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
