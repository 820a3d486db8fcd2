#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys


def read_passes(log_path):
    passes = []
    current = None
    table_layers = None
    with open(log_path) as log:
        for line in log:
            start = re.search(r"DRT-0195\] Start (\d+)\w* (.*) iteration", line)
            if start:
                current = {
                    "pass": int(start.group(1)),
                    "kind": start.group(2),
                    "progress": [],
                    "total": None,
                    "table": {},
                    "wire_um": None,
                    "vias": None,
                    "elapsed": None,
                }
                passes.append(current)
                table_layers = None
                continue
            if current is None:
                continue
            progress = re.match(r"\s+Completing (\d+)% with (\d+) violations", line)
            if progress:
                current["progress"].append((int(progress.group(1)), int(progress.group(2))))
                continue
            total = re.search(r"DRT-0199\]\s+Number of violations = (\d+)", line)
            if total:
                current["total"] = int(total.group(1))
                continue
            if line.startswith("Viol/Layer"):
                table_layers = line.split()[1:]
                continue
            if table_layers is not None:
                fields = line.rstrip("\n").rsplit(None, len(table_layers))
                if len(fields) == len(table_layers) + 1 and all(f.isdigit() for f in fields[1:]):
                    current["table"][fields[0].strip()] = dict(zip(table_layers, map(int, fields[1:])))
                    continue
                table_layers = None
            elapsed = re.search(r"DRT-0267\] cpu time = \S+, elapsed time = (\S+),", line)
            if elapsed and current["elapsed"] is None:
                current["elapsed"] = elapsed.group(1)
                continue
            wire = re.match(r"Total wire length = (\d+) um", line)
            if wire and current["wire_um"] is None:
                current["wire_um"] = int(wire.group(1))
                continue
            vias = re.match(r"Total number of vias = (\d+)", line)
            if vias and current["vias"] is None:
                current["vias"] = int(vias.group(1))
    return passes


def read_report(path):
    violations = []
    entry = None
    with open(path) as report:
        for line in report:
            kind = re.match(r"violation type: (.*)", line)
            if kind:
                entry = {"type": kind.group(1).strip(), "sources": ""}
                continue
            if entry is None:
                continue
            sources = re.match(r"\s+srcs: (.*)", line)
            if sources:
                entry["sources"] = sources.group(1)
                continue
            box = re.match(r"\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
            if box:
                x_low, y_low, x_high, y_high = map(float, box.group(1, 2, 3, 4))
                entry.update(x=(x_low + x_high) / 2, y=(y_low + y_high) / 2, layer=box.group(5))
                violations.append(entry)
                entry = None
    return violations


def read_macros(def_path, lef_paths, cells=None):
    """Placed macros of the DEF; the origins of the other components go to cells."""
    sizes = {}
    for lef_path in lef_paths:
        master = None
        with open(lef_path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO (\S+)", line)
                if found:
                    master = found.group(1)
                size = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if size and master:
                    sizes[master] = (float(size.group(1)), float(size.group(2)))
    macros = []
    units = 1000.0
    in_components = False
    with open(def_path) as design:
        for line in design:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            placed = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placed and placed.group(2) not in sizes and cells is not None:
                cells.append((int(placed.group(3)) / units, int(placed.group(4)) / units))
            if placed and placed.group(2) in sizes:
                width, height = sizes[placed.group(2)]
                if placed.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(placed.group(3)) / units
                y = int(placed.group(4)) / units
                name = placed.group(1).replace("\\", "")
                macros.append((name, x, y, x + width, y + height))
    return macros


def describe_tile(x_low, y_low, x_high, y_high, macros, reach):
    names = []
    for name, left, bottom, right, top in macros:
        if left - reach < x_high and right + reach > x_low and bottom - reach < y_high and top + reach > y_low:
            inside = left <= x_low and right >= x_high and bottom <= y_low and top >= y_high
            names.append(("over " if inside else "beside ") + name)
    return ", ".join(names) if names else "no macro"


def draw_map(path, violations, macros, die, bin_um, pixels, title):
    """Violation density over the die: one box a bin, coloured by the square root of its
    count over the largest bin's, macros framed. The drawing class is the drop maps'."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from ir_map import Picture, colour

    columns = int(die[0] // bin_um) + 1
    rows = int(die[1] // bin_um) + 1
    counts = collections.Counter()
    for violation in violations:
        counts[(min(int(violation["x"] // bin_um), columns - 1),
                min(int(violation["y"] // bin_um), rows - 1))] += 1
    largest = max(counts.values())
    margin = 10
    header = 50
    width = columns * pixels + 2 * margin
    height = rows * pixels + 2 * margin + header
    picture = Picture(width, height)
    bottom = height - margin

    def place(x_um, y_um):
        return margin + int(x_um / bin_um * pixels), bottom - int(y_um / bin_um * pixels)

    for (column, row), count in counts.items():
        x0 = margin + column * pixels
        y1 = bottom - row * pixels
        picture.box(x0, y1 - pixels, x0 + pixels, y1, colour((count / largest) ** 0.5))
    for name, left, low, right, top in macros:
        x0, y1 = place(left, low)
        x1, y0 = place(right, top)
        picture.frame(x0, y0, x1, y1, (0, 0, 0))
    x0, y1 = place(0.0, 0.0)
    x1, y0 = place(die[0], die[1])
    picture.frame(x0 - 1, y0 - 1, x1 + 1, y1 + 1, (90, 90, 90))
    picture.text(margin, 4, title)
    picture.text(margin, 18, f"{bin_um:g} um bins, colour sqrt(count / {largest})")
    picture.text(margin, 32, f"{len(violations)} violations, macros framed")
    picture.write(path)
    return largest


def print_table(title, rows, columns):
    print(title)
    width = max(len(row) for row in rows) if rows else 10
    print(" " * width + "".join(f"{column:>8}" for column in columns) + f"{'total':>8}")
    for row, counts in rows.items():
        print(f"{row:<{width}}" + "".join(f"{counts.get(column, 0):>8}" for column in columns)
              + f"{sum(counts.values()):>8}")
    totals = {column: sum(counts.get(column, 0) for counts in rows.values()) for column in columns}
    print(f"{'total':<{width}}" + "".join(f"{totals[column]:>8}" for column in columns)
          + f"{sum(totals.values()):>8}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="detailed routing log (5_2_route.log)")
    parser.add_argument("--reports", nargs="*", default=[], help="router violation reports")
    parser.add_argument("--def", dest="def_path", help="placed DEF, for the macros")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs")
    parser.add_argument("--die", nargs=2, type=float, default=(254.88, 170.64))
    parser.add_argument("--tile", type=float, default=25.0)
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--map", help="PNG of the violation density of the first report with violations")
    parser.add_argument("--map-title", default="detailed routing violations")
    parser.add_argument("--bin", type=float, default=2.0, help="bin of the map, um")
    parser.add_argument("--pixels", type=int, default=4, help="pixels a bin of the map")
    args = parser.parse_args()

    passes = read_passes(args.log)
    if not passes:
        sys.exit(f"no detailed routing pass in {args.log}")

    print(f"passes in {args.log}")
    print(f"{'pass':>4}  {'kind':<18} {'at 100%':>8} {'total':>8} {'wire um':>9} {'vias':>9}  elapsed")
    for entry in passes:
        last = entry["progress"][-1][1] if entry["progress"] else ""
        print(f"{entry['pass']:>4}  {entry['kind']:<18} {last:>8} {entry['total']:>8} "
              f"{entry['wire_um'] or '':>9} {entry['vias'] or '':>9}  {entry['elapsed']}")
    print()

    first = passes[0]
    layers = []
    for counts in first["table"].values():
        layers += [layer for layer in counts if layer not in layers]
    print_table(f"pass {first['pass']} by type and layer (router's table, {first['total']} violations)",
                first["table"], layers)
    by_layer = collections.Counter()
    for counts in first["table"].values():
        by_layer.update(counts)
    print("pass 0 share by layer: " + ", ".join(
        f"{layer} {100.0 * count / first['total']:.1f}%" for layer, count in by_layer.most_common() if count))
    print("pass 0 share by type: " + ", ".join(
        f"{kind} {100.0 * sum(counts.values()) / first['total']:.1f}%"
        for kind, counts in sorted(first["table"].items(), key=lambda item: -sum(item[1].values()))))
    print()

    reported = {entry["pass"] for entry in passes}
    mapped = False
    for path in args.reports:
        step = re.search(r"-(\d+)\.rpt$", path)
        label = f"pass {step.group(1)}" if step else "the last pass"
        if not os.path.exists(path):
            sys.exit(f"{path}: missing")
        violations = read_report(path)
        print(f"{path}: {os.path.getsize(path)} bytes, {len(violations)} violations, written after {label}")
        if not violations:
            continue
        table = collections.defaultdict(collections.Counter)
        for violation in violations:
            table[violation["type"]][violation["layer"]] += 1
        report_layers = sorted({violation["layer"] for violation in violations},
                               key=lambda name: (int(re.sub(r"\D", "", name) or 0), name))
        print_table(f"{path} by type and layer", table, report_layers)

        cells = []
        macros = read_macros(args.def_path, args.lef, cells) if args.def_path else []
        cell_tiles = collections.Counter()
        for x, y in cells:
            cell_tiles[(min(int(x // args.tile), int(args.die[0] // args.tile)),
                        min(int(y // args.tile), int(args.die[1] // args.tile)))] += 1
        tiles = collections.Counter()
        tile_types = collections.defaultdict(collections.Counter)
        for violation in violations:
            column = min(int(violation["x"] // args.tile), int(args.die[0] // args.tile))
            row = min(int(violation["y"] // args.tile), int(args.die[1] // args.tile))
            tiles[(column, row)] += 1
            tile_types[(column, row)][violation["type"]] += 1
        print(f"top {args.top} of {len(tiles)} tiles of {args.tile:g} um")
        for (column, row), count in tiles.most_common(args.top):
            x_low, y_low = column * args.tile, row * args.tile
            x_high, y_high = min(x_low + args.tile, args.die[0]), min(y_low + args.tile, args.die[1])
            place = describe_tile(x_low, y_low, x_high, y_high, macros, 2.0) if macros else ""
            kinds = ", ".join(f"{kind} {number}" for kind, number in tile_types[(column, row)].most_common(3))
            density = (f"  {cell_tiles[(column, row)]:5} cells, "
                       f"{100.0 * count / cell_tiles[(column, row)]:5.1f} per 100"
                       if cell_tiles[(column, row)] else "")
            print(f"  x {x_low:5.0f}-{x_high:5.0f} y {y_low:5.0f}-{y_high:5.0f}  {count:6}  "
                  f"{100.0 * count / len(violations):5.1f}%{density}  {kinds}  [{place}]")
        print()
        if cell_tiles:
            # violations against the placed cells of each tile that holds either
            keys = sorted(set(cell_tiles) | set(tiles))
            xs = [cell_tiles[key] for key in keys]
            ys = [tiles[key] for key in keys]
            mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
            cov = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
            spread = (sum((x - mean_x) ** 2 for x in xs) * sum((y - mean_y) ** 2 for y in ys)) ** 0.5
            rates = sorted(100.0 * tiles[key] / cell_tiles[key] for key in keys if cell_tiles[key] >= 500)
            print(f"{len(cells)} placed components other than macros in {len(cell_tiles)} tiles; "
                  f"correlation of violations with components over {len(keys)} tiles: "
                  + (f"{cov / spread:.2f}" if spread else "undefined"))
            if rates:
                print(f"violations per 100 components in the {len(rates)} tiles of 500 or more: "
                      f"least {rates[0]:.1f}, median {rates[len(rates) // 2]:.1f}, most {rates[-1]:.1f}")
            print()

        if args.map and not mapped:
            largest = draw_map(args.map, violations, macros, args.die, args.bin, args.pixels, args.map_title)
            mapped = True
            print(f"map of {path}: {args.map}, largest {args.bin:g} um bin {largest} violations")
            print()

    if args.map and not mapped:
        sys.exit(f"no violation in the reports given, so no map was drawn ({args.map})")

    missing = sorted(reported - {int(s.group(1)) for s in (re.search(r"-(\d+)\.rpt$", p) for p in args.reports) if s})
    print("passes without a report of their own: " + ", ".join(str(number) for number in missing))


if __name__ == "__main__":
    main()
