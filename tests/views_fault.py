#!/usr/bin/env python3
# =============================================================================
# views_fault.py  Views with one damaged file
# =============================================================================

# python3 tests/views_fault.py VIEWS OUT --fault pin|corner|source

import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("out")
parser.add_argument("--fault", choices=["pin", "corner", "source"], required=True)
args = parser.parse_args()

damaged = {"pin": "lazurite.lef", "corner": "lazurite_func_fast.lib", "source": "lazurite_func_slow.sdc"}[args.fault]

shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)
for name in sorted(os.listdir(args.views)):
    source = os.path.abspath(os.path.join(args.views, name))
    if name != damaged and os.path.isfile(source):
        os.symlink(source, os.path.join(args.out, name))

if args.fault == "pin":
    # Renamed LEF pin
    with open(os.path.join(args.views, damaged)) as handle:
        text = handle.read()
    text, count = re.subn(r"^(\s*(?:PIN|END) up_valid)$", r"\1_x", text, flags=re.M)
    if count != 2:
        sys.exit(f"expected PIN and END up_valid in {damaged}, found {count} lines")
elif args.fault == "corner":
    # Slow arcs under the fast model's name
    with open(os.path.join(args.views, "lazurite_func_slow.lib")) as handle:
        text = handle.read()
    text, count = re.subn(r"\blazurite_func_slow\b", "lazurite_func_fast", text)
    if count == 0:
        sys.exit("no library name lazurite_func_slow in the slow model")
else:
    # Sign-off helper sourced
    with open(os.path.join(args.views, damaged)) as handle:
        text = handle.read()
    text, count = re.subn(r"^(set_input_delay\s)", r"source /opt/signoff/sdc.tcl\n\1", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no set_input_delay in {damaged}")

with open(os.path.join(args.out, damaged), "w") as handle:
    handle.write(text)
print(f"{args.out}: {damaged} damaged ({args.fault})")
