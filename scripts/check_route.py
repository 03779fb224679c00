#!/usr/bin/env python3
"""Fails when the routed layout has negative slack or router DRC markers that signoff/pending does not list."""
import re
import sys
from pathlib import Path


def fail(message):
    print(f"Route check: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: check_route.py LAYOUT_DIR PENDING_FILE [KEY_PREFIX]")
    layout = Path(sys.argv[1])
    pending_file = Path(sys.argv[2])
    prefix = sys.argv[3] if len(sys.argv) == 4 else ""

    report = layout / "5_route_report.txt"
    drc = layout / "reports" / "asap7" / "rre" / "base" / "5_route_drc.rpt"
    for path in (report, drc, pending_file):
        if not path.is_file():
            fail(f"{path} is missing")

    text = report.read_text()
    setup = re.search(r"^setup at SS: WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps$", text, re.M)
    hold = re.search(r"^hold at FF: WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps$", text, re.M)
    if not setup or not hold:
        fail(f"{report} has no setup or hold line")
    markers = len(re.findall(r"^violation type:", drc.read_text(), re.M))

    listed = set()
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

    figures = {
        prefix + "route_setup": (float(setup.group(1)) < 0, f"setup WNS {setup.group(1)} ps, TNS {setup.group(2)} ps at SS"),
        prefix + "route_hold": (float(hold.group(1)) < 0, f"hold WNS {hold.group(1)} ps, TNS {hold.group(2)} ps at FF"),
        prefix + "route_drc": (markers > 0, f"{markers} router DRC markers"),
    }
    misses = 0
    for key, (missed, figure) in figures.items():
        state = "ok" if not missed else ("listed" if key in listed else "FAIL")
        print(f"Route check: {key}: {figure}: {state}")
        if missed and key not in listed:
            misses += 1
    if misses:
        fail(f"{misses} miss(es) not listed in {pending_file}")
    print("Route check: all passed")


main()
