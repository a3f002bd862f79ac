#!/usr/bin/env python3
# =============================================================================
# check_pin_order.py  Release 2.0's or 1.2's pins against release 1.1's
# =============================================================================
"""Hold a layout's pins to release 1.1's edges and order.

python3 scripts/check_pin_order.py --release R.txt --plan P.txt --layout L.txt [--places] [--fault swap|shift|widen]

Each file is a list that scripts/pin_order.tcl wrote: R from release 1.1's
routed database, P the plan that the floorplan read (committed), L from the
layout under check. The check passes when the plan equals R pin for pin,
when L holds the same pins as R, each on the same edge and layer, and when
the order along every edge is the same. With --places (release 1.2, in
release 1.1's die) every pin of L must also lie where release 1.1 has it,
with release 1.1's size. With --fault swap the first two west pins of L
change places, with --fault shift the first west pin of L moves one track
north, and with --fault widen it grows by 0.1 um along the edge, so the
check must fail.
"""

import argparse
import sys

EDGES = ("west", "south", "east", "north")


def read(path):
    """Pins in file order, as (name, edge, layer, x, y, width, height).

    The committed plan holds no size, so its width and height are None.
    """
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) not in (5, 7):
                sys.exit(f"FAIL  {path}:{number}: unparsed line: {line.rstrip()}")
            name, edge, layer, x, y = fields[:5]
            size = tuple(float(value) for value in fields[5:]) or (None, None)
            if edge not in EDGES:
                sys.exit(f"FAIL  {path}:{number}: unknown edge {edge}")
            pins.append((name, edge, layer, float(x), float(y)) + size)
    if not pins:
        sys.exit(f"FAIL  {path}: no pins")
    return pins


def order(pins, edge):
    return [pin[0] for pin in pins if pin[1] == edge]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--places", action="store_true")
    parser.add_argument("--fault", choices=["swap", "shift", "widen"])
    args = parser.parse_args()

    release = read(args.release)
    plan = read(args.plan)
    layout = read(args.layout)
    if args.fault == "swap":
        west = [i for i, pin in enumerate(layout) if pin[1] == "west"]
        first, second = west[0], west[1]
        layout[first], layout[second] = layout[second], layout[first]
    elif args.fault in ("shift", "widen"):
        first = next(i for i, pin in enumerate(layout) if pin[1] == "west")
        name, edge, layer, x, y, width, height = layout[first]
        if args.fault == "shift":
            y += 0.42
        else:
            height += 0.1
        layout[first] = (name, edge, layer, x, y, width, height)

    results = []

    def target(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {text}")

    differing = [a[0] for a, b in zip(release, plan) if a[:3] != b[:3] or abs(a[3] - b[3]) > 1e-3 or abs(a[4] - b[4]) > 1e-3]
    target("plan", len(release) == len(plan) and not differing,
           f"{len(plan)} planned pins, {len(release)} in release 1.1, {len(differing)} differ")

    release_pins = {pin[0]: pin for pin in release}
    layout_pins = {pin[0]: pin for pin in layout}
    missing = sorted(set(release_pins) - set(layout_pins))
    extra = sorted(set(layout_pins) - set(release_pins))
    target("pins", not missing and not extra,
           f"{len(layout_pins)} pins; missing {missing[:5]}, extra {extra[:5]}")

    moved = sorted(name for name in set(release_pins) & set(layout_pins)
                   if release_pins[name][1:3] != layout_pins[name][1:3])
    target("edges", not moved, f"{len(moved)} pins on another edge or layer {moved[:5]}")

    if args.places:
        unsized = sorted(name for name, pin in {**release_pins, **layout_pins}.items() if pin[5] is None)
        if unsized:
            sys.exit(f"FAIL  places  no pin size in the lists for {unsized[:5]}")
        shifted = sorted(name for name in set(release_pins) & set(layout_pins)
                         if any(abs(a - b) > 1e-3 for a, b in zip(release_pins[name][3:], layout_pins[name][3:])))
        target("places", len(layout_pins) == len(release_pins) and not shifted,
               f"{len(shifted)} pins away from release 1.1's place or size {shifted[:5]}")

    for edge in EDGES:
        before = order(release, edge)
        after = order(layout, edge)
        first = next((i for i, (a, b) in enumerate(zip(before, after)) if a != b), None)
        same = before == after
        text = f"{len(after)} pins in release 1.1's order" if same else \
            f"{len(before)} pins in release 1.1, {len(after)} here, first difference at place {first}: " \
            f"{before[first] if first is not None else '-'} against {after[first] if first is not None else '-'}"
        target(f"order_{edge}", same, text)

    verdict = all(results)
    print("PIN ORDER PASS" if verdict else "PIN ORDER FAIL")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
