#!/usr/bin/env python3
"""Report of one ECO round: the instances it touched, against the frozen base and the round before, and its timing."""
import argparse
import sys
from pathlib import Path

LIMIT_PCT = 4.0


def fail(message):
    print(f"ECO report: {message}")
    sys.exit(1)


def read_instances(path):
    """Name to (master, x, y, orient, kind) for every instance but the fillers, which each round lays anew."""
    instances = {}
    if not path.is_file():
        fail(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}:{number}: unread line")
        name, master, kind, x, y, orient, _status = fields
        if kind == "CORE_SPACER":
            continue
        instances[name] = (master, int(x), int(y), orient, kind)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def compare(start, end):
    added = end.keys() - start.keys()
    removed = start.keys() - end.keys()
    resized = set()
    moved = set()
    for name in start.keys() & end.keys():
        if start[name][0] != end[name][0]:
            resized.add(name)
        if start[name][1:4] != end[name][1:4]:
            moved.add(name)
    return {"added": added, "removed": removed, "resized": resized, "moved": moved}


def read_timing(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    fields = lines[0].split() if lines else []
    if len(fields) != 9 or fields[1] != "setup_ss" or fields[5] != "hold_ff":
        fail(f"{path}: no timing line")
    try:
        figures = {
            "mode": fields[0],
            "setup_wns": float(fields[2]), "setup_tns": float(fields[3]), "setup_failing": int(fields[4]),
            "hold_wns": float(fields[6]), "hold_tns": float(fields[7]), "hold_failing": int(fields[8]),
        }
    except ValueError:
        fail(f"{path}: unread timing line {lines[0]}")
    paths = [line for line in lines[1:] if line.startswith(("setup ", "hold "))]
    return figures, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--round", required=True)
    parser.add_argument("--base", type=Path, required=True, help="instances of the frozen base")
    parser.add_argument("--before", type=Path, required=True, help="instances of the round's input")
    parser.add_argument("--after", type=Path, required=True, help="instances of the round's result")
    parser.add_argument("--timing", type=Path, nargs=4, required=True,
                        metavar=("FUNC_BEFORE", "FUNC_AFTER", "SHIFT_BEFORE", "SHIFT_AFTER"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    base = read_instances(args.base)
    before = read_instances(args.before)
    after = read_instances(args.after)
    placed = len(base)
    lines = [f"# ECO round {args.round}, written by eco/round_report.py", ""]

    # Touched instances
    lines.append(f"base placed instances (fillers aside): {placed}")
    total_pct = None
    for label, start in (("round", before), ("total", base)):
        counts = compare(start, after)
        touched = set().union(*counts.values())
        summed = sum(len(names) for names in counts.values())
        pct = 100.0 * summed / placed
        lines.append(
            f"{label}: added {len(counts['added'])}, removed {len(counts['removed'])}, "
            f"resized {len(counts['resized'])}, moved {len(counts['moved'])}, "
            f"sum {summed} ({pct:.2f}% of the base), distinct {len(touched)}")
        if label == "total":
            total_pct = pct
    verdict = "pass" if total_pct <= LIMIT_PCT else "FAIL"
    lines.append(f"touched_pct {total_pct:.2f} limit {LIMIT_PCT:.1f} {verdict}")

    # Threshold voltages of the result
    # Cells are what the netlist uses, so macros, taps and end caps stay out.
    cells = [entry[0] for entry in after.values() if entry[4] in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    lines.append(f"slvt {slvt} of {len(cells)} cells ({100.0 * slvt / len(cells):.1f}%)")
    lines.append("")

    # Timing
    lines.append(f"{'mode':<6} {'when':<7} {'setup WNS':>10} {'setup TNS':>10} {'failing':>8} "
                 f"{'hold WNS':>9} {'hold TNS':>9} {'failing':>8}")
    results = {}
    for path, when in zip(args.timing, ("before", "after", "before", "after")):
        figures, paths = read_timing(path)
        results[(figures["mode"], when)] = (figures, paths)
        lines.append(
            f"{figures['mode']:<6} {when:<7} {figures['setup_wns']:>10.1f} {figures['setup_tns']:>10.1f} "
            f"{figures['setup_failing']:>8} {figures['hold_wns']:>9.1f} {figures['hold_tns']:>9.1f} "
            f"{figures['hold_failing']:>8}")
    if set(mode for mode, _ in results) != {"func", "shift"}:
        fail("the timing files are not of the modes func and shift")
    lines.append("")

    fixed = []
    for mode in ("func", "shift"):
        start, end = results[(mode, "before")][0], results[(mode, "after")][0]
        fixed.append(f"{mode}: setup {start['setup_failing'] - end['setup_failing']} of "
                     f"{start['setup_failing']} failing endpoints fixed, hold "
                     f"{start['hold_failing'] - end['hold_failing']} of {start['hold_failing']}")
    lines.append("paths fixed: " + "; ".join(fixed))
    left = [f"{mode} {line}" for mode in ("func", "shift") for line in results[(mode, "after")][1]]
    lines.append(f"left: {len(left)} of the worst failing paths listed" if left else "left: no failing path")
    lines.extend("  " + line for line in left)

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
