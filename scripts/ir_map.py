"""Static IR drop map of one supply net as a PNG, from sign-off's NET.voltage.csv.

usage: python3 scripts/ir_map.py VOLTAGE_CSV SUPPLY_V power|ground OUT.png [BIN_UM [SCALE]]

Each pixel is the worst drop of the points in one bin on the die; the colour runs from
blue (no drop) to red (the worst drop of the map). Only the standard library is used.
"""
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def column(header, names):
    for index, name in enumerate(header):
        if name.strip().lower() in names:
            return index
    fail(f"no column among {sorted(names)} in the header {header}")


def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 200, 220)), (0.6, (80, 200, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6, 7) or sys.argv[3] not in ("power", "ground"):
        fail(__doc__.strip().splitlines()[2])
    source, supply, target = sys.argv[1], float(sys.argv[2]), sys.argv[4]
    ground = sys.argv[3] == "ground"
    bin_um = float(sys.argv[5]) if len(sys.argv) >= 6 else 1.0
    scale = int(sys.argv[6]) if len(sys.argv) == 7 else 1
    try:
        with open(source, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        fail(f"can't read {source}: {error}")
    if len(rows) < 2:
        fail(f"{source} holds no points")
    header = rows[0]
    x_col = column(header, {"x location", "x", "x_um"})
    y_col = column(header, {"y location", "y", "y_um"})
    v_col = column(header, {"voltage", "v", "voltage_v"})
    points = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            points.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
        except (ValueError, IndexError):
            fail(f"can't read line {number} of {source}: {row}")
    drops = [(x, y, v if ground else supply - v) for x, y, v in points]
    worst = max(d for _, _, d in drops)
    x_max = max(x for x, _, _ in drops)
    y_max = max(y for _, y, _ in drops)
    width = int(x_max / bin_um) + 1
    height = int(y_max / bin_um) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column_index, row_index = int(x / bin_um), height - 1 - int(y / bin_um)
        cell = grid[row_index][column_index]
        grid[row_index][column_index] = drop if cell is None else max(cell, drop)
    pixels = [[(255, 255, 255) if d is None else colour(d / worst if worst > 0 else 0.0)
               for d in row] for row in grid]
    pixels = [[rgb for rgb in row for _ in range(scale)] for row in pixels for _ in range(scale)]
    write_png(target, width * scale, height * scale, pixels)
    print(f"ir_map: {len(drops)} points, worst drop {worst * 1000:.2f} mV "
          f"({100 * worst / supply:.2f}% of {supply} V), {width * scale} x {height * scale} pixels")


if __name__ == "__main__":
    main()
