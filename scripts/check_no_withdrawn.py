#!/usr/bin/env python3
"""Fail when a netlist, DEF or OpenROAD database uses a withdrawn SRAM."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WITHDRAWN = ["sky130_sram_2kbyte_1rw1r_32x512_8"]

ODB_MASTERS = """
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        out.write(f"{inst.getName()} {inst.getMaster().getName()}\\n")
"""


def text_uses(path):
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, WITHDRAWN)) + r")\b")
    found = []
    with open(path, errors="replace") as lines:
        for number, line in enumerate(lines, 1):
            if pattern.search(line):
                found.append(f"{path}:{number}: {line.strip()[:120]}")
    return found


def odb_uses(path):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "masters.py"
        listing = Path(folder) / "masters.txt"
        script.write_text(ODB_MASTERS)
        run = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-python", "-exit", str(script), str(path), str(listing)],
                             capture_output=True, text=True)
        if run.returncode or not listing.is_file():
            sys.exit(f"check_no_withdrawn: OpenROAD could not read {path}\n{run.stderr[-2000:]}")
        rows = [line.split() for line in listing.read_text().splitlines()]
    if not rows:
        sys.exit(f"check_no_withdrawn: {path} has no instances")
    return [f"{path}: instance {name} is a {master}" for name, master in rows if master in WITHDRAWN]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", type=Path, help="Verilog, DEF or .odb files")
    args = parser.parse_args()

    found = []
    for path in args.files:
        if not path.is_file():
            sys.exit(f"check_no_withdrawn: {path} does not exist")
        found += odb_uses(path) if path.suffix == ".odb" else text_uses(path)
    for line in found:
        print(line)
    if found:
        sys.exit(f"check_no_withdrawn: FAIL, {len(found)} uses of {', '.join(WITHDRAWN)}")
    print(f"check_no_withdrawn: PASS, {len(args.files)} files without {', '.join(WITHDRAWN)}")


if __name__ == "__main__":
    main()
