#!/usr/bin/env python3
"""Table of the figure and the probe counts of throughput runs, per run and as a mean."""
import argparse
import re
import sys

CHANNELS = ["enq", "cnq", "lop0", "lop1", "sop0", "sop1", "nxt", "ins", "prsp", "dsc", "rel"]
KINDS = ["context", "link", "descriptor body", "descriptor link", "wheel"]

# The locked bench counts its window's commands only from the cycle in which
# it has set the window, a few cycles after the first command, so its figure
# may sit a little below the probe's count over the same window.
FIGURE_TOLERANCE = 0.01


class LogError(Exception):
    pass


def macro_kind(path, width):
    in_store = "desc" in path
    if width == 32:
        return "wheel"
    if width == 128:
        return "descriptor body" if in_store else "context"
    if width == 34:
        return "descriptor link" if in_store else "link"
    raise LogError(f"macro of width {width} at {path}")


def read_log(name):
    with open(name) as log:
        text = log.read()
    figures = re.findall(r"^FIGURE (\S+) (\S+)", text, re.M)
    probes = [(m.group(1), dict((k, int(v)) for k, v in re.findall(r"(\w+)=(-?\d+)", m.group(2))))
              for m in re.finditer(r"^PROBE (\S+)(.*)$", text, re.M)]
    if not figures:
        raise LogError(f"{name}: no FIGURE line")
    if not probes:
        raise LogError(f"{name}: no PROBE lines")
    seed = re.search(r"^test \S+ seed (\d+)", text, re.M)
    label = f"seed {seed.group(1)}" if seed else name.rsplit("/", 1)[-1].removesuffix(".log")
    return figures[0][0], float(figures[0][1]), label, probes


def one_of(probes, test, what, name):
    found = [counts for path, counts in probes if test(path, counts)]
    if len(found) != 1:
        raise LogError(f"{name}: {len(found)} {what} probes, expected 1")
    return found[0]


def measure(name):
    figure_name, figure, label, probes = read_log(name)
    top = one_of(probes, lambda path, counts: "commands0" in counts, "top", name)
    xbar = one_of(probes, lambda path, counts: "enq_in" in counts, "crossbar", name)
    segmenters = [counts for path, counts in probes if "dues" in counts]
    macros = [(path, counts) for path, counts in probes if "width" in counts]
    if len(segmenters) != 2:
        raise LogError(f"{name}: {len(segmenters)} segmenter probes, expected 2")
    if len(macros) != 28:
        raise LogError(f"{name}: {len(macros)} macro probes, expected 28")
    cycles = top["cycles"]
    segments = top["commands"]
    if cycles <= 0 or segments <= 0:
        raise LogError(f"{name}: window of {cycles} cycles with {segments} commands")
    if abs(segments / cycles - figure) > FIGURE_TOLERANCE:
        raise LogError(f"{name}: FIGURE {figure} but the probe counts {segments} commands in {cycles} cycles")

    rows = {}
    rows[("figure", figure_name)] = figure
    rows[("figure", "probe commands a cycle")] = segments / cycles

    # macros
    for kind in KINDS:
        chosen = [counts for path, counts in macros if macro_kind(path, counts["width"]) == kind]
        rows[("macro cycles a segment", f"{kind} reads")] = sum(c["reads"] for c in chosen) / segments
        rows[("macro cycles a segment", f"{kind} writes")] = sum(c["writes"] for c in chosen) / segments
        rows[("busiest macro, accesses a cycle", kind)] = max(c["reads"] + c["writes"] for c in chosen) / cycles

    # serial resources
    for channel in CHANNELS:
        rows[("messages a segment", channel)] = xbar[f"{channel}_out"] / segments
        rows[("busy fraction", channel)] = xbar[f"{channel}_lane_busy"] / cycles
    rows[("messages a segment", "segmenter reads")] = sum(s["reads"] for s in segmenters) / segments
    rows[("busy fraction", "segmenter reads")] = max(s["reads_busy"] for s in segmenters) / cycles
    rows[("messages a segment", "segmenter SOPs")] = sum(s["sops"] for s in segmenters) / segments
    rows[("busy fraction", "segmenter SOPs")] = max(s["sops_busy"] for s in segmenters) / cycles
    rows[("messages a segment", "intake requests")] = top["requests"] / segments
    rows[("busy fraction", "intake requests")] = top["requests"] / cycles

    # waits of the segmenters and the intake
    rows[("waits, fraction of cycles", "DUEs refused (mean of 2)")] = sum(s["dues_refused"] for s in segmenters) / 2 / cycles
    rows[("waits, fraction of cycles", "read held at store (mean of 2)")] = sum(s["reads_held"] for s in segmenters) / 2 / cycles
    rows[("waits, fraction of cycles", "SOP waiting (mean of 2)")] = sum(s["sops_waiting"] for s in segmenters) / 2 / cycles
    rows[("waits, fraction of cycles", "request refused")] = top["requests_refused"] / cycles
    return figure_name, label, rows


def print_table(figure_name, runs):
    labels = [label for label, rows in runs] + (["mean"] if len(runs) > 1 else [])
    groups = list(dict.fromkeys(key[0] for key in runs[0][1]))
    keys = sorted(runs[0][1], key=lambda key: groups.index(key[0]))
    width = max(len(key[1]) for key in keys) + 2
    print(f"{figure_name}, {len(runs)} run{'s' if len(runs) > 1 else ''}")
    print(" " * width + "".join(f"{label:>9}" for label in labels))
    group = None
    for key in keys:
        if key[0] != group:
            group = key[0]
            print(group)
        values = [rows[key] for label, rows in runs]
        if len(runs) > 1:
            values.append(sum(values) / len(values))
        places = 4 if group == "figure" else 3
        print(f"  {key[1]:<{width - 2}}" + "".join(f"{value:>9.{places}f}" for value in values))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    groups = {}
    try:
        for name in args.logs:
            figure_name, label, rows = measure(name)
            groups.setdefault(figure_name, []).append((label, rows))
    except (LogError, OSError) as error:
        print(f"summary: {error}", file=sys.stderr)
        return 1
    for figure_name, runs in groups.items():
        print_table(figure_name, runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
