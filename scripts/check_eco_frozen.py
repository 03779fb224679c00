#!/usr/bin/env python3
"""Holds an ECO DEF to its base DEF where sign-off's frozen check does not: macros, the power grid on M1 to M7, and the SLVT share."""
import re
import sys
from collections import Counter
from pathlib import Path

GRID_LAYERS = {f"M{index}" for index in range(1, 8)}
SLVT_MAX_PCT = 35.0
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"ECO frozen check: {message}")
    sys.exit(1)


def read_def(path):
    """Components as name -> (master, placement) and each special net's routed segments as a multiset."""
    if not path.is_file():
        fail(f"{path} is missing")
    components = {}
    special = {}
    section = None
    statement = []
    for line in path.open():
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "SPECIALNETS"):
            section = None
            continue
        if words[0] in ("COMPONENTS", "SPECIALNETS"):
            section = words[0]
            continue
        if section is None:
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+) (.*);$", text)
            if not found:
                fail(f"{path}: unread component '{text[:120]}'")
            name, master, rest = found.groups()
            placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            components[name] = (master, placement.groups() if placement else None)
        else:
            found = re.match(r"- (\S+) ", text)
            if not found:
                fail(f"{path}: unread special net '{text[:120]}'")
            segments = Counter()
            for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) |\bNEW ", text)[1:]:
                segment = segment.strip().rstrip(";").strip()
                segment = re.split(r" \+ (?!SHAPE|MASK)", segment)[0]
                if segment.split()[0] in GRID_LAYERS:
                    segments[segment] += 1
            special[found.group(1)] = segments
    if not components:
        fail(f"{path} has no components")
    if not special:
        fail(f"{path} has no special nets")
    return components, special


def main():
    if len(sys.argv) != 3:
        fail("usage: check_eco_frozen.py BASE_DEF ECO_DEF")
    base_components, base_special = read_def(Path(sys.argv[1]))
    eco_components, eco_special = read_def(Path(sys.argv[2]))
    faults = 0

    # Macros in their places and orientations
    base_macros = {name: entry for name, entry in base_components.items() if MACRO.match(entry[0])}
    eco_macros = {name: entry for name, entry in eco_components.items() if MACRO.match(entry[0])}
    if not base_macros:
        fail("the base has no macro")
    for name in sorted(base_macros.keys() | eco_macros.keys()):
        if base_macros.get(name) != eco_macros.get(name):
            print(f"ECO frozen check: macro {name}: base {base_macros.get(name)}, ECO {eco_macros.get(name)}")
            faults += 1
    print(f"ECO frozen check: macros: {len(base_macros)} in the base, "
          f"{sum(1 for name in base_macros if base_macros[name] == eco_macros.get(name))} unchanged")

    # Power grid on the layers that signals share
    for net in sorted(base_special.keys() | eco_special.keys()):
        base_segments = base_special.get(net, Counter())
        eco_segments = eco_special.get(net, Counter())
        lost = base_segments - eco_segments
        gained = eco_segments - base_segments
        for segment in list(lost)[:5]:
            print(f"ECO frozen check: {net}: base shape missing from the ECO: {segment}")
        for segment in list(gained)[:5]:
            print(f"ECO frozen check: {net}: ECO shape not in the base: {segment}")
        if lost or gained:
            faults += 1
        print(f"ECO frozen check: {net} on M1 to M7: {sum(base_segments.values())} shapes in the base, "
              f"{sum(lost.values())} missing, {sum(gained.values())} new")

    # SLVT share of the cells
    cells = [master for master, _ in eco_components.values()
             if not MACRO.match(master) and not PHYSICAL.match(master)]
    unread = [master for master in cells if not re.search(r"_ASAP7_75t_(SL|L|R)$", master)]
    if unread:
        fail(f"no threshold voltage in the name of {unread[0]} and {len(unread) - 1} more")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    verdict = "pass" if share <= SLVT_MAX_PCT else "FAIL"
    print(f"ECO frozen check: SLVT {slvt} of {len(cells)} cells, {share:.1f}% against {SLVT_MAX_PCT:.0f}%: {verdict}")
    if share > SLVT_MAX_PCT:
        faults += 1

    if faults:
        fail(f"{faults} difference(s) from the base")
    print("ECO frozen check: macros, grid and SLVT share as required")


main()
