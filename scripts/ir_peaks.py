"""Khulna-IME static drop by region"""

import csv
import math
import re
import sys
import tomllib
from pathlib import Path


def fail(text):
    print(f"FAIL ir peaks: {text}", flush=True)
    sys.exit(1)


def supply(log):
    text = log.read_text() if log.is_file() else fail(f"no log at {log}")
    found = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)", text)
    if not found or not worst:
        fail(f"{log} has no supply or worst-case line")
    return float(found.group(1)), float(worst.group(1))


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/signoff/ime/ir")
    config = tomllib.load(open("signoff/ime.toml", "rb"))
    sources = config["power"]
    nominal = 0.7
    print(f"ir peaks: reading {folder}", flush=True)

    for net in ("VDD", "VSS"):
        level, worst_logged = supply(folder / f"{net}.log")
        rows = folder / f"{net}.voltage.csv"
        if not rows.is_file():
            fail(f"no voltages at {rows}")

        # Read every node's drop
        nodes = []
        with open(rows) as file:
            for row in csv.DictReader(file):
                try:
                    x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                except (KeyError, ValueError):
                    fail(f"{rows} has a line that does not parse: {row}")
                nodes.append((abs(volts - level), x, y, row["Instance"], row["Layer"]))
        if not nodes:
            fail(f"{rows} has no nodes")
        worst = max(nodes)
        if not math.isclose(worst[0], worst_logged, rel_tol=0.01, abs_tol=1e-5):
            fail(f"{net} worst node drop {worst[0]:.5f} V does not match the log's {worst_logged:.5f} V")

        # Find the nearest feed point
        points = [(x, y) for _, x, y in sources["sources"].get(net, [])]
        if not points:
            fail(f"signoff/ime.toml names no feed points for {net}")
        nearest = min(math.hypot(worst[1] - x, worst[2] - y) for x, y in points)
        print(f"REPORT {net} worst {1000 * worst[0]:.1f} mV ({100 * worst[0] / nominal:.2f}%) at "
              f"{worst[1]:.1f}, {worst[2]:.1f} um on {worst[4]} of {worst[3]}, {nearest:.1f} um from the nearest "
              f"of {len(points)} feed points", flush=True)

        # Summarize a 3 x 3 grid of the die, south row first
        left = min(node[1] for node in nodes)
        right = max(node[1] for node in nodes)
        bottom = min(node[2] for node in nodes)
        top = max(node[2] for node in nodes)
        cells = {}
        for drop, x, y, *_ in nodes:
            column = min(2, int(3 * (x - left) / (right - left)))
            row = min(2, int(3 * (y - bottom) / (top - bottom)))
            cells.setdefault((row, column), []).append(drop)
        for row in range(3):
            line = []
            for column in range(3):
                drops = cells.get((row, column), [])
                line.append(f"max {1000 * max(drops):5.1f} mean {1000 * sum(drops) / len(drops):5.1f}" if drops else "none")
            print(f"REPORT {net} row {row} (west to east, mV): " + " | ".join(line), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
