#!/usr/bin/env python3
# =============================================================================
# clock_tree.py  Clock tree check at every corner
# =============================================================================

# python3 scripts/clock_tree.py --database final.odb --out DIR
#   --spef slow=final_slow.spef --spef typ=final_typ.spef --spef fast=final_fast.spef
# --estimate takes placement parasitics instead, for a tree that is not
# routed yet.

import argparse
import os
import re
import subprocess
import sys
import time

CORNERS = ["slow", "typ", "fast"]

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
parser.add_argument("--estimate", action="store_true")
parser.add_argument("--corners", default=",".join(CORNERS))
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--spares", action="store_true")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)
corners = args.corners.split(",")
spefs = dict(entry.split("=", 1) for entry in args.spef if "=" in entry)

problems = [f"unknown corner {corner}" for corner in corners if corner not in CORNERS]
problems += [f"--spef {entry} is not CORNER=FILE" for entry in args.spef if "=" not in entry]
if not os.path.isfile(args.database):
    problems.append(f"no database {args.database}")
if args.estimate and spefs:
    problems.append("--estimate and --spef exclude each other")
if not args.estimate:
    for corner in corners:
        if corner not in spefs:
            problems.append(f"no SPEF for the {corner} corner")
        elif not os.path.isfile(spefs[corner]):
            problems.append(f"no SPEF file {spefs[corner]}")
if problems:
    for problem in problems:
        print(f"FAIL  {problem}")
    print("CLOCK TREE FAIL")
    sys.exit(1)

# -----------------------------------------------------------------------------
# One session for each corner, side by side
# -----------------------------------------------------------------------------

sessions = {}
start = time.time()
for corner in corners:
    env = dict(os.environ, CORNER=corner, DATABASE=os.path.abspath(args.database), OUT=out)
    if args.spares:
        env["SPARES"] = "1"
    if args.estimate:
        env["ESTIMATE"] = "1"
    else:
        env["SPEF"] = os.path.abspath(spefs[corner])
    report = os.path.join(out, f"clock_tree_{corner}.txt")
    if os.path.exists(report):
        os.remove(report)
    log = open(os.path.join(out, f"clock_tree_{corner}.log"), "w")
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/clock_tree.tcl"]
    sessions[corner] = (subprocess.Popen(command, cwd=root, env=env, stdout=log, stderr=subprocess.STDOUT), log)

codes = {}
for corner, (process, log) in sessions.items():
    try:
        codes[corner] = process.wait(timeout=max(1, args.timeout - (time.time() - start)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        codes[corner] = "timeout"
    log.close()

# -----------------------------------------------------------------------------
# Reports and verdict
# -----------------------------------------------------------------------------

rows = []
passed = True
for corner in corners:
    report = os.path.join(out, f"clock_tree_{corner}.txt")
    lines = open(report).read().splitlines() if os.path.exists(report) else []
    print(f"== {corner}")
    print("\n".join(lines))
    verdict = lines[-1] if lines else ""
    ok = codes[corner] == 0 and verdict == "CLOCK TREE PASS"
    if not ok and verdict not in ("CLOCK TREE PASS", "CLOCK TREE FAIL"):
        print(f"FAIL  session ended without a verdict (exit {codes[corner]}), see {corner} log:")
        with open(os.path.join(out, f"clock_tree_{corner}.log")) as log:
            print("".join(log.readlines()[-15:]), end="")
    passed = passed and ok

    figures = {"sinks": "-", "insertion": "-", "skew": "-"}
    for line in lines:
        found = re.match(r"clk\s+sinks\s+(\d+) registers and (\d+) macros", line)
        if found:
            figures["sinks"] = f"{found.group(1)} + {found.group(2)}"
        found = re.match(r"clk\s+insertion\s+(\S+) ns early to (\S+) ns late, skew (\S+) ns", line)
        if found:
            figures["insertion"] = f"{found.group(1)} to {found.group(2)}"
            figures["skew"] = found.group(3)
    rows.append((corner, figures["sinks"], figures["insertion"], figures["skew"], "PASS" if ok else "FAIL"))
    print()

print(f"{'corner':8} {'clk sinks':>12} {'insertion ns':>16} {'skew ns':>9}  result")
for row in rows:
    print(f"{row[0]:8} {row[1]:>12} {row[2]:>16} {row[3]:>9}  {row[4]}")
print(f"{len(corners)} corners in {time.time() - start:.0f} s")
if args.estimate:
    print("note: placement parasitics, not figures of the routed tree")
print("CLOCK TREE PASS" if passed else "CLOCK TREE FAIL")
sys.exit(0 if passed else 1)
