#!/usr/bin/env python3
"""Design description of the ECO's patched copy, for its sign-off configuration."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True)
parser.add_argument("--tree", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)

# The RTL, the bench and the cases come from the copy
design["files"] = [f"{args.tree}/{path}" for path in design["files"]]
bench = design["bench"]
bench["files"] = [f"{args.tree}/{path}" for path in bench["files"]]
bench["data"] = [f"{args.tree}/{path}" for path in bench["data"]]
bench["plusargs"] = [f"{entry} +casedir={args.tree}/tests/cases" for entry in bench["plusargs"]]

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
