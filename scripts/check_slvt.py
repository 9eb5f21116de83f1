#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import subprocess
import sys

LIMIT_PCT = 28.0

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

MASTER_LIST_TCL = """
read_db {odb}
set stream [open {listing} w]
foreach inst [[ord::get_db_block] getInsts] {{
    set master [$inst getMaster]
    puts $stream "[$master getName] [$master getType]"
}}
close $stream
"""


def masters_from_netlist(path):
    cells = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
    for line in path.read_text().splitlines():
        match = instance.match(line)
        if match and VT_SUFFIX.search(match.group(1)):
            cells[match.group(1)] += 1
    return cells


def masters_from_odb(path, work):
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "masters.txt"
    script = work / "masters.tcl"
    listing.unlink(missing_ok=True)
    script.write_text(MASTER_LIST_TCL.format(odb=path.resolve(), listing=listing.resolve()))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not listing.exists():
        raise RuntimeError(f"openroad could not list the masters of {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    cells = collections.Counter()
    for line in listing.read_text().splitlines():
        name, master_type = line.split()
        if master_type.startswith("CORE") and VT_SUFFIX.search(name):
            cells[name] += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path, help="netlist (.v) or database (.odb)")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/checks/slvt"))
    arguments = parser.parse_args()

    if not arguments.design.is_file():
        print(f"SLVT FAIL {arguments.design} not found")
        return 1
    try:
        if arguments.design.suffix == ".odb":
            cells = masters_from_odb(arguments.design, arguments.work)
        else:
            cells = masters_from_netlist(arguments.design)
    except (RuntimeError, ValueError, OSError) as error:
        print(f"SLVT FAIL {error}")
        return 1

    # Tap, filler and decap cells are not logic and stay out of the count.
    per_flavour = collections.Counter()
    for name, count in cells.items():
        if not PHYSICAL_ONLY.match(name):
            per_flavour[VT_SUFFIX.search(name).group(1)] += count
    total = sum(per_flavour.values())
    if total == 0:
        print(f"SLVT FAIL no standard cells found in {arguments.design}")
        return 1

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print(f"{label:8} {per_flavour[flavour]:8d} {100.0 * per_flavour[flavour] / total:6.2f}%")

    share = 100.0 * per_flavour["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"SLVT {verdict} {share:.2f}% of {total} cells (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
