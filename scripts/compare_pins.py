#!/usr/bin/env python3
"""Pin comparison of the two top revisions"""

import argparse
import re
import sys


def read_pins(path):
    """Die and signal pins of a DEF: name to (layer, shape, place, orientation)"""
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no PINS section")
    declared = int(re.match(r"\nPINS (\d+)", text[start:]).group(1))
    pins = {}
    for statement in text[start:end].split(";")[1:]:
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name:
            if statement.strip():
                raise ValueError(f"{path}: cannot read pin statement {statement.strip()[:60]}")
            continue
        if "+ SPECIAL" in statement or "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not shapes or not place:
            raise ValueError(f"{path}: pin {name.group(1)} has no layer shape or place")
        pins[name.group(1)] = {
            "shapes": sorted((layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in shapes),
            "xy": (int(place.group(1)), int(place.group(2))),
            "orient": place.group(3),
        }
    return tuple(int(value) for value in die.groups()), pins, declared


def side(die, xy):
    x0, y0, x1, y1 = die
    x, y = xy
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the base top")
    parser.add_argument("narrow", help="DEF of the narrow top")
    args = parser.parse_args()
    failed = 0

    try:
        base_die, base, base_count = read_pins(args.base)
        narrow_die, narrow, narrow_count = read_pins(args.narrow)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    print(f"compare_pins: {len(base)} pins in the base top, {len(narrow)} in the narrow top", flush=True)

    # every west, east and south pin at the same name, layer, shape and place
    kept = 0
    differ = []
    for name, pin in sorted(base.items()):
        if side(base_die, pin["xy"]) == "north":
            continue
        kept += 1
        other = narrow.get(name)
        if other is None:
            differ.append(f"{name} is missing from the narrow top")
        elif other != pin:
            differ.append(f"{name} at {pin['xy']} {pin['shapes'][0][0]} in the base, "
                          f"{other['xy']} {other['shapes'][0][0]} in the narrow top")
    extra = sorted(set(narrow) - set(base))
    differ.extend(f"{name} is only in the narrow top" for name in extra)
    ok = kept > 0 and not differ
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} kept edges: {kept} west, east and south pins equal in name, layer, shape and place"
          if ok else f"FAIL kept edges: {len(differ)} differences, such as {differ[0]}" if differ
          else "FAIL kept edges: no pins to compare", flush=True)

    # same width and west, east and south edges
    same_frame = base_die[:3] == narrow_die[:3] and narrow_die[3] < base_die[3]
    failed += not same_frame
    print(f"{'PASS' if same_frame else 'FAIL'} outline: base die {base_die}, narrow die {narrow_die}", flush=True)

    # no pin on either north edge
    for label, die, pins in (("base", base_die, base), ("narrow", narrow_die, narrow)):
        north = sorted(name for name, pin in pins.items() if side(die, pin["xy"]) == "north")
        failed += bool(north)
        print(f"{'FAIL' if north else 'PASS'} {label} north edge: {len(north)} pins"
              + (f", such as {north[0]}" if north else ""), flush=True)

    # every declared pin read
    for label, pins, count in (("base", base, base_count), ("narrow", narrow, narrow_count)):
        if len(pins) > count:
            failed += 1
            print(f"FAIL {label} pin count: {len(pins)} read, {count} declared", flush=True)

    print(f"compare_pins: {'PASS' if failed == 0 else 'FAIL'}, {failed} checks failed", flush=True)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
