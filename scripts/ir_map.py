"""Static IR drop maps per rail from the voltage and current files of sign-off's ir check."""

import argparse
import csv
import io
import os
import sys

import klayout.lay as lay

RAILS = ("VDD", "VSS")
VOLTAGE_FIELDS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_FIELDS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
WIDTH = 800
BINS = 160


def fail(message):
    print(f"Error: ir: {message}")
    sys.exit(1)


def rows(texts, name, fields):
    if name not in texts:
        fail(f"{name} is missing")
    text = texts[name]
    if not text.strip():
        fail(f"{name} is empty")
    reader = csv.reader(io.StringIO(text))
    header = next(reader)
    if header != fields:
        fail(f"{name} has the header {','.join(header)}")
    found = []
    for number, row in enumerate(reader, start=2):
        if len(row) != len(fields):
            fail(f"{name} line {number} is unparsable: {','.join(row)}")
        try:
            for index, field in enumerate(fields):
                if field.endswith("location"):
                    float(row[index])
            found.append(row[:-1] + [float(row[-1])])
        except ValueError:
            fail(f"{name} line {number} is unparsable: {','.join(row)}")
    if not found:
        fail(f"{name} has no rows")
    return found


# Blue for no drop through green and yellow to red at the worst drop
def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
            return 0xFF000000 | (red << 16) | (green << 8) | blue
    return 0xFFDC1E1E


def draw(points, worst, path):
    xs = [x for x, _, _ in points]
    ys = [y for _, y, _ in points]
    left, bottom = min(xs), min(ys)
    step = max(max(xs) - left, max(ys) - bottom, 1e-9) / (BINS - 1)
    columns = int((max(xs) - left) / step) + 1
    rows_count = int((max(ys) - bottom) / step) + 1

    # Worst drop in each bin, north at the top
    grid = {}
    for x, y, drop in points:
        key = (int((x - left) / step), rows_count - 1 - int((y - bottom) / step))
        grid[key] = max(drop, grid.get(key, 0.0))

    # Bins between rows of pins take their neighbours' worst drop. Under a
    # macro they stay grey.
    for _ in range(2):
        grown = dict(grid)
        for column in range(columns):
            for row in range(rows_count):
                if (column, row) not in grid:
                    near = [grid[key] for key in ((column - 1, row), (column + 1, row), (column, row - 1), (column, row + 1))
                            if key in grid]
                    if near:
                        grown[(column, row)] = max(near)
        grid = grown

    # Scale bar at the east, zero at the bottom and the worst drop at the top
    size = WIDTH // BINS
    bar = 3 * size
    image = lay.PixelBuffer(columns * size + bar + 2 * size, rows_count * size)
    image.fill(0xFFFFFFFF)
    for column in range(columns):
        for row in range(rows_count):
            shade = colour(grid[(column, row)] / worst if worst > 0 else 0.0) if (column, row) in grid else 0xFFC8C8C8
            for dx in range(size):
                for dy in range(size):
                    image.set_pixel(column * size + dx, row * size + dy, shade)
    height = rows_count * size
    for row in range(height):
        for column in range(columns * size + 2 * size, columns * size + 2 * size + bar):
            image.set_pixel(column, row, colour(1.0 - row / max(height - 1, 1)))
    image.write_png(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the ir folder of a sign-off run")
    parser.add_argument("out_dir")
    parser.add_argument("--level", required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="rail voltage of the power corner (V)")
    arguments = parser.parse_args()

    names = [f"{rail}.{kind}.csv" for rail in RAILS for kind in ("voltage", "current")]
    texts = {}
    for name in names:
        path = os.path.join(arguments.ir_dir, name)
        if os.path.isfile(path):
            with open(path, encoding="utf-8") as handle:
                texts[name] = handle.read()

    # A test case edits the files' text before parsing
    damage = os.environ.get("DAMAGE")
    if damage:
        with open(damage, encoding="utf-8") as handle:
            exec(handle.read(), {"texts": texts})

    os.makedirs(arguments.out_dir, exist_ok=True)
    print(f"{'level':<10} {'rail':<4} {'pins':>7} {'drop mV':>8} {'% of supply':>11} {'segment mA':>10}  worst pin")
    for rail in RAILS:
        pins = rows(texts, f"{rail}.voltage.csv", VOLTAGE_FIELDS)
        segments = rows(texts, f"{rail}.current.csv", CURRENT_FIELDS)

        # VDD drops below the supply, VSS rises above ground
        points = []
        for instance, terminal, layer, x, y, volts in pins:
            drop = arguments.supply - volts if rail == "VDD" else volts
            points.append((float(x), float(y), drop, f"{instance}/{terminal} {layer} ({x}, {y})"))
        worst = max(points, key=lambda point: point[2])
        largest = max(abs(segment[-1]) for segment in segments)

        path = os.path.join(arguments.out_dir, f"{arguments.level}.{rail}.png")
        draw([point[:3] for point in points], worst[2], path)
        print(f"{arguments.level:<10} {rail:<4} {len(points):>7} {1e3 * worst[2]:>8.3f} "
              f"{100 * worst[2] / arguments.supply:>11.3f} {1e3 * largest:>10.3f}  {worst[3]}")
        print(f"  map {path}, blue 0 mV to red {1e3 * worst[2]:.3f} mV")


if __name__ == "__main__":
    main()
