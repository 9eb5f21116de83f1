"""Count the detailed router's M2 markers by the standard cell under them.

Reads the router's DRC report and the routed DEF, and prints, for each cell type, its share of
the M2 end-of-line, end-of-line keep-out and short markers against its share of the cells.

    python3 scripts/route_markers_by_cell.py build/flow/reports/route_drc.rpt build/flow/final.def
"""
import collections
import os
import re
import sys

KINDS = ("Lef58EolKeepOut", "Short", "Lef58SpacingEndOfLine")
ROW = 0.27
BIN = 2.0


def cell_sizes():
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
        macro = None
        for line in open(os.path.join(lef_dir, name)):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def short_name(master):
    return re.sub(r"_ASAP7_75t_\w+", "", master)


def main(report, def_file):
    sizes = cell_sizes()
    components = []
    inside = False
    units = 1000.0
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and not match.group(2).startswith("FILLER"):
                components.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    grid = collections.defaultdict(list)
    for master, x, y in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        for column in range(int(x // BIN), int((x + width) // BIN) + 1):
            grid[(column, int(y // ROW))].append((master, x, y, width, height))

    counts = collections.Counter()
    markers = 0
    kind = None
    for line in open(report):
        match = re.match(r"\s*violation type:\s*(.*)", line)
        if match:
            kind = match.group(1).strip()
            continue
        match = re.match(r"\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)", line)
        if match and kind:
            x0, y0, x1, y1 = map(float, match.groups()[:4])
            if match.group(5) == "M2" and kind in KINDS:
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                hit = set()
                for row in (int(cy // ROW), int(cy // ROW) - 1):
                    for master, x, y, width, height in grid.get((int(cx // BIN), row), []):
                        if x - 0.06 <= cx <= x + width + 0.06 and y <= cy <= y + height + 0.01:
                            hit.add(short_name(master))
                for name in hit:
                    counts[name] += 1
                markers += 1
            kind = None
    if not components or not markers:
        sys.exit(f"no {'components' if not components else 'M2 markers'} read")
    cells = collections.Counter(short_name(master) for master, x, y in components)
    total = sum(cells.values())
    print(f"{markers} M2 markers, {total} cells")
    for name, count in counts.most_common(25):
        print(f"{name:16s} {count:6d} {100 * count / markers:5.1f}% of markers {100 * cells[name] / total:5.1f}% of cells")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
