#!/usr/bin/env python3
# =============================================================================
# drc_markers.py  Every marker of a sign-off DRC run, by rule and place
# =============================================================================
"""Count every marker that the kit's decks wrote in a sign-off run.

python3 scripts/drc_markers.py RUN/drc --database final.def [--fault marker]

Sign-off's drc counts no marker inside a kit macro, since it checks the
macros as black boxes. Two macros that abut therefore break rules between
their own shapes unseen. This check reads every *.lyrdb report of the run,
so it fails on any marker, and names the macros whose outlines hold it.
With --fault marker one M2.b marker between u_buf1 and u_buf2 is added, so
the check must fail.
"""

import argparse
import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree


def macro_boxes(path):
    """Macro outlines in um from a DEF's COMPONENTS, with their LEF sizes."""
    sizes = dict.fromkeys(["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"])
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    for name in sizes:
        text = open(os.path.join(kit, name + ".lef")).read()
        found = re.search(r"MACRO\s+" + name + r".*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
        if not found:
            sys.exit(f"FAIL  no SIZE for {name} in its LEF")
        sizes[name] = (float(found.group(1)), float(found.group(2)))
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for inst, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes[inst] = (left, bottom, left + width, bottom + height)
    if len(boxes) != 5:
        sys.exit(f"FAIL  {len(boxes)} macros found in {path}, 5 expected")
    return boxes


def markers(folder, fault):
    reports = sorted(glob.glob(os.path.join(folder, "*.lyrdb")))
    if not reports:
        sys.exit(f"FAIL  no *.lyrdb report in {folder}")
    found = []
    for report in reports:
        root = ElementTree.parse(report).getroot()
        for item in root.iter("item"):
            rule = (item.findtext("category") or "").strip("'")
            values = item.find("values")
            text = "".join(values.itertext()) if values is not None else ""
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
            if not rule or len(numbers) < 2:
                sys.exit(f"FAIL  unparsed marker in {report}: {rule} {text.strip()}")
            found.append((os.path.basename(report), rule, numbers[0::2], numbers[1::2]))
    if fault == "marker":
        found.append(("fault", "M2.b", [184.81, 185.01], [842.015, 842.065]))
    return reports, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--database", required=True, help="the DEF of the checked layout")
    parser.add_argument("--fault", choices=["marker"])
    args = parser.parse_args()

    boxes = macro_boxes(args.database)
    reports, found = markers(args.folder, args.fault)
    counts = collections.Counter()
    for report, rule, xs, ys in found:
        holders = sorted(name.split(".")[-2] if "." in name else name for name, (x0, y0, x1, y1) in boxes.items()
                         if max(xs) > x0 - 0.5 and min(xs) < x1 + 0.5 and max(ys) > y0 - 0.5 and min(ys) < y1 + 0.5)
        counts[(rule, "+".join(holders) or "outside the macros")] += 1

    print(f"{len(reports)} reports, {len(found)} markers")
    for (rule, place), count in sorted(counts.items()):
        print(f"FAIL  {rule}  {count} markers, {place}")
    print("DRC MARKERS PASS" if not found else "DRC MARKERS FAIL")
    return 0 if not found else 1


if __name__ == "__main__":
    sys.exit(main())
