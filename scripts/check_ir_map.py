#!/usr/bin/env python3
import argparse
import csv
import pathlib
import struct
import sys
import zlib

import numpy

X_NAMES = ("x location", "x", "x_um", "xum", "x0", "x_0", "x1", "llx")
Y_NAMES = ("y location", "y", "y_um", "yum", "y0", "y_0", "y1", "lly")
X_END_NAMES = ("x1", "x_1", "urx", "x_end")
Y_END_NAMES = ("y1", "y_1", "ury", "y_end")
VOLTAGE_NAMES = ("voltage", "voltage_v", "v", "volts", "volt", "vdd", "value")
LAYER_NAMES = ("layer", "metal", "level")


def find_column(header, names):
    lowered = [name.strip().lower() for name in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    return None


def read_voltages(path):
    if not path.is_file():
        raise ValueError(f"{path} not found")
    with path.open(newline="") as handle:
        sample = handle.read(4096)
        handle.seek(0)
        try:
            dialect = csv.Sniffer().sniff(sample, delimiters=",;\t ")
        except csv.Error:
            dialect = csv.excel
        rows = list(csv.reader(handle, dialect))
    if len(rows) < 2:
        raise ValueError(f"{path} holds no data rows")

    header = rows[0]
    x_column = find_column(header, X_NAMES)
    y_column = find_column(header, Y_NAMES)
    voltage_column = find_column(header, VOLTAGE_NAMES)
    if x_column is None or y_column is None or voltage_column is None:
        raise ValueError(f"{path}: no x, y or voltage column in header {header}")
    x_end_column = find_column(header, X_END_NAMES)
    y_end_column = find_column(header, Y_END_NAMES)
    if x_end_column == x_column:
        x_end_column = None
    if y_end_column == y_column:
        y_end_column = None
    layer_column = find_column(header, LAYER_NAMES)

    # Segments are drawn at their midpoint.
    points = []
    layers = []
    for number, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        try:
            x = float(row[x_column])
            y = float(row[y_column])
            if x_end_column is not None:
                x = 0.5 * (x + float(row[x_end_column]))
            if y_end_column is not None:
                y = 0.5 * (y + float(row[y_end_column]))
            points.append((x, y, float(row[voltage_column])))
        except (ValueError, IndexError) as error:
            raise ValueError(f"{path}:{number}: unreadable row {row}: {error}") from None
        layers.append(row[layer_column] if layer_column is not None else "")
    if not points:
        raise ValueError(f"{path} holds no data rows")
    return numpy.array(points), layers


def colour(values):
    # Blue for no drop through green and yellow to red at the worst point.
    stops = numpy.array([[0, 0, 160], [0, 170, 255], [0, 200, 0], [255, 220, 0], [220, 0, 0]], dtype=float)
    position = numpy.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(stops) - 1)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[high] * fraction).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with path.open("wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(points, ground, bin_um, pixels_per_bin):
    x, y, voltage = points[:, 0], points[:, 1], points[:, 2]
    drop = (voltage - voltage.min()) if ground else (voltage.max() - voltage)

    columns = int((x.max() - x.min()) / bin_um) + 1
    rows = int((y.max() - y.min()) / bin_um) + 1
    column = ((x - x.min()) / bin_um).astype(int)
    row = rows - 1 - ((y - y.min()) / bin_um).astype(int)

    # Each bin shows the worst drop of the points that fall in it, and empty bins stay white.
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, (row, column), drop)
    scale = drop.max() if drop.max() > 0 else 1.0
    image = colour(worst / scale)
    image[worst < 0] = (255, 255, 255)
    image = image.repeat(pixels_per_bin, axis=0).repeat(pixels_per_bin, axis=1)
    return image, drop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", type=pathlib.Path, default=pathlib.Path("build/signoff/kadina/ir"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/checks/ir"))
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--pixels-per-bin", type=int, default=4)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    failures = 0
    for net in arguments.nets:
        source = arguments.ir_dir / f"{net}.voltage.csv"
        try:
            points, layers = read_voltages(source)
        except (ValueError, OSError) as error:
            print(f"IR MAP FAIL {net}: {error}")
            failures += 1
            continue

        ground = net.upper().startswith(("VSS", "GND"))
        image, drop = draw_map(points, ground, arguments.bin_um, arguments.pixels_per_bin)
        target = arguments.out / f"{net}_ir.png"
        write_png(target, image)

        index = int(numpy.argmax(drop))
        x, y, voltage = points[index]
        layer = f" on {layers[index]}" if layers[index] else ""
        print(f"IR MAP {net}: {len(points)} points, worst drop {1000 * drop[index]:.2f} mV at "
              f"({x:.2f}, {y:.2f}) um{layer} ({voltage:.4f} V), map in {target}")

    if failures:
        print(f"IR MAP FAIL {failures} of {len(arguments.nets)} rails without a map")
        return 1
    print(f"IR MAP PASS {len(arguments.nets)} rails drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
