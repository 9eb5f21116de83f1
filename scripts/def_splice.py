#!/usr/bin/env python3
"""Splices the nets that the held-wire ECO route routed into the repaired design's DEF.

Usage: def_splice.py BASE_DEF ROUTED_DEF OUT_DEF

BASE_DEF is the ECO stage's eco.def: every net that the repair touched has no wiring, every other
net keeps its detailed wiring. ROUTED_DEF is the scratch session's eco_held.def
(flow/eco_held.tcl), in which the wired nets became special nets and the unwired ones were
routed. OUT_DEF is BASE_DEF with the NETS entry of each net that had no wiring replaced by its
entry in ROUTED_DEF; every other line of BASE_DEF is copied unchanged.

The script stops, and writes nothing, when a net of ROUTED_DEF's NETS section is missing from
BASE_DEF, when it would replace an entry that already had wiring, when a net that had no wiring
in BASE_DEF has none in ROUTED_DEF either while it joins two or more pins, when the pins of a
replaced net differ, or when a section's count disagrees with its entries.
"""

import re
import sys

SECTION_RE = re.compile(r"^\s*(NETS|SPECIALNETS)\s+(\d+)\s*;")
END_RE = re.compile(r"^\s*END\s+(NETS|SPECIALNETS)\b")
PIN_RE = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class SpliceError(Exception):
    pass


def read_entries(lines, start):
    """Reads the entries of a NETS section from lines[start] (the line after the header).

    Returns (entries, end index), entries as a list of (name, [lines]).
    """
    entries = []
    current = None
    i = start
    while i < len(lines):
        line = lines[i]
        if END_RE.match(line):
            if current is not None:
                raise SpliceError(f"line {i + 1}: END before the entry {current[0]} was closed")
            return entries, i
        stripped = line.strip()
        if current is None:
            if not stripped:
                i += 1
                continue
            if not stripped.startswith("- "):
                raise SpliceError(f"line {i + 1}: expected a net entry, read: {stripped[:80]}")
            name = stripped[2:].split()[0]
            current = (name, [])
        current[1].append(line)
        if stripped.endswith(";"):
            entries.append(current)
            current = None
        i += 1
    raise SpliceError("no END NETS")


def entry_pins(entry_lines):
    """The connections of an entry, taken before its first '+' statement."""
    text = " ".join(entry_lines)
    head = text.split(" + ", 1)[0]
    return sorted(PIN_RE.findall(head))


def is_wired(entry_lines):
    return any(re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", line) for line in entry_lines)


def nets_section(lines, kind="NETS"):
    for i, line in enumerate(lines):
        m = SECTION_RE.match(line)
        if m and m.group(1) == kind:
            entries, end = read_entries(lines, i + 1)
            if len(entries) != int(m.group(2)):
                raise SpliceError(f"{kind} declares {m.group(2)} entries and holds {len(entries)}")
            return i, end, entries
    raise SpliceError(f"no {kind} section")


def splice(base_lines, routed_lines):
    b_head, b_end, b_entries = nets_section(base_lines)
    _, _, r_entries = nets_section(routed_lines)
    routed = {name: body for name, body in r_entries}
    replaced = 0
    out_entries = []
    seen = set()
    for name, body in b_entries:
        seen.add(name)
        if name not in routed or is_wired(body):
            if name in routed and is_wired(routed[name]) and routed[name] != body:
                raise SpliceError(f"net {name} had wiring in the base and was routed again")
            out_entries.append(body)
            continue
        new = routed[name]
        if entry_pins(new) != entry_pins(body):
            raise SpliceError(f"net {name}: pins differ between the two files")
        if len(entry_pins(body)) >= 2 and not is_wired(new):
            raise SpliceError(f"net {name} joins {len(entry_pins(body))} pins and has no wiring in the routed file")
        out_entries.append(new)
        if new != body:
            replaced += 1
    missing = sorted(set(routed) - seen)
    if missing:
        raise SpliceError(f"{len(missing)} nets of the routed file are not in the base, first {missing[0]}")
    # A net that is regular in the base and was held in the scratch session is a special net there;
    # every wired base net must be held or copied unchanged, which the loop above ensures.
    out = base_lines[: b_head + 1]
    for body in out_entries:
        out.extend(body)
    out.extend(base_lines[b_end:])
    return out, replaced


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    base_path, routed_path, out_path = argv[1:]
    with open(base_path) as f:
        base_lines = f.readlines()
    with open(routed_path) as f:
        routed_lines = f.readlines()
    try:
        out, replaced = splice(base_lines, routed_lines)
    except SpliceError as error:
        print(f"def_splice: {error}", file=sys.stderr)
        return 1
    if replaced == 0:
        print("def_splice: no net took wiring from the routed file", file=sys.stderr)
        return 1
    with open(out_path, "w") as f:
        f.writelines(out)
    print(f"def_splice: {replaced} nets took their wiring from {routed_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
