#!/usr/bin/env python3
# ------------------------------------------------------------------
# worst_paths_summary.py  The worst paths of each mode, corner and check
# ------------------------------------------------------------------
# Reads the reports of `make worst-paths` (reports/worst_paths_MODE_CORNER.rpt,
# written by scripts/worst_paths.tcl) and prints the COUNT worst paths of each
# mode, corner and check over all path groups, slack in ps, start to end, as
# the run records quote them. A report without its setup and hold tables, or
# a path line it cannot read, is an error.
#
#   python3 scripts/worst_paths_summary.py build/mvbf_slice/reports [COUNT]
import re
import sys
from pathlib import Path

PATH = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?\d+(?:\.\d+)?)$")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))


def read(report):
    """Paths of each check from the Startpoint tables of one report."""
    paths = {"setup": [], "hold": []}
    check = None
    in_table = False
    for line in report.read_text().splitlines():
        if line.startswith("worst_paths: setup"):
            check, in_table = "setup", False
        elif line.startswith("worst_paths: hold"):
            check, in_table = "hold", False
        elif check and line.startswith("Startpoint"):
            in_table = True
        elif in_table and line.startswith("---"):
            continue
        elif in_table and not line.strip():
            in_table = False
        elif in_table:
            match = PATH.match(line.strip())
            if not match:
                sys.exit(f"worst_paths_summary: {report}: unread line: {line}")
            start, _, end, _, slack = match.groups()
            paths[check].append((float(slack), start, end))
    for check, found in paths.items():
        if not found:
            sys.exit(f"worst_paths_summary: {report}: no {check} paths")
    return paths


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__ or "usage: worst_paths_summary.py REPORT_DIR [COUNT]")
    folder = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 10
    for mode in ("func", "shift"):
        for corner, name in CORNERS:
            report = folder / f"worst_paths_{mode}_{corner}.rpt"
            if not report.is_file():
                sys.exit(f"worst_paths_summary: {report} is missing")
            paths = read(report)
            for check in ("setup", "hold"):
                print(f"{mode} {name} {check}:")
                for slack, start, end in sorted(paths[check])[:count]:
                    print(f"    {slack:+9.1f}  {start}  ->  {end}")


if __name__ == "__main__":
    main()
