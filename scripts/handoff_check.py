"""Khulna-IME hand-off views check"""

import math
import re
import sys
from pathlib import Path

failures = 0


def report(passed, text):
    global failures
    print(("PASS " if passed else "FAIL ") + text, flush=True)
    if not passed:
        failures += 1


def read(folder, name):
    path = folder / name
    if not path.is_file():
        report(False, f"{name} is missing")
        return None
    return path.read_text(errors="replace")


def netlist_ports(text):
    header = re.search(r"module ime\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if header is None:
        return None
    bits = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                header.group(2), re.M):
        if msb == "":
            bits[name] = direction
            continue
        for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            bits[f"{name}[{index}]"] = direction
    return bits


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/handoff")
    print(f"handoff: checking the views in {folder}", flush=True)

    # Read the netlist's ports
    netlist = read(folder, "ime.v")
    ports = netlist_ports(netlist) if netlist else None
    if netlist and not ports:
        report(False, "ime.v has no module ime with ports")
    if not ports:
        return 1
    print(f"handoff: ime.v has {len(ports)} port bits", flush=True)

    # Compare the abstract with the netlist
    lef = read(folder, "ime.lef")
    width = height = None
    if lef:
        size = re.search(r"MACRO ime\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
        report(size is not None, "ime.lef has MACRO ime with a SIZE")
        if size:
            width, height = float(size.group(1)), float(size.group(2))
            report(math.isclose(width / height, 1.5, abs_tol=1e-3),
                   f"ime.lef outline {width} x {height} um is 3:2")
        pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", lef, re.M))
        uses = dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+\w+\s*;\s*\n\s*USE\s+(\w+)", lef, re.M))
        signals = {name for name in pins if uses.get(name) not in ("POWER", "GROUND")}
        report(signals == set(ports),
               f"ime.lef signal pins match the netlist ({len(signals)} of {len(ports)}; "
               f"missing {sorted(set(ports) - signals)[:5]}, extra {sorted(signals - set(ports))[:5]})")
        wrong = [name for name in signals & set(ports) if pins[name].lower() != ports[name]]
        report(not wrong, f"ime.lef pin directions match the netlist (wrong {sorted(wrong)[:5]})")
        report(uses.get("VDD") == "POWER" and uses.get("VSS") == "GROUND", "ime.lef has VDD power and VSS ground pins")

    # Compare each timing model with the netlist and the outline
    # Each corner has a late model for setup and an early one (_min) for hold.
    models = {}
    for corner in ("ss", "ff", "ss_min", "ff_min"):
        name = f"ime_{corner}.lib"
        text = read(folder, name)
        if not text:
            continue
        cell = re.search(r'cell\s*\("ime"\)\s*\{\s*area\s*:\s*([\d.eE+-]+)', text)
        report(cell is not None, f"{name} has cell ime with an area")
        if cell and width:
            area = float(cell.group(1))
            report(math.isclose(area, width * height, abs_tol=0.01),
                   f"{name} area {area} um2 equals the outline's {width * height:.3f} um2")
        pins = set(re.findall(r'\bpin\s*\("([^"]+)"\)', text))
        report(pins == set(ports),
               f"{name} pins match the netlist ({len(pins)} of {len(ports)}; "
               f"missing {sorted(set(ports) - pins)[:5]}, extra {sorted(pins - set(ports))[:5]})")
        arcs = len(re.findall(r'related_pin\s*:\s*"(?:clk|cfg_clk)"', text))
        report(arcs > 0, f"{name} has {arcs} timing groups related to clk or cfg_clk")
        models[corner] = text
    if len(models) == 2:
        report(models["ss"] != models["ff"], "ime_ss.lib and ime_ff.lib differ")

    # Check the parasitics
    for corner in ("ss", "ff"):
        name = f"ime_{corner}.spef"
        path = folder / name
        if not path.is_file():
            report(False, f"{name} is missing")
            continue
        with path.open(errors="replace") as file:
            head = file.read(4096)
        report('*DESIGN "ime"' in head, f"{name} is a SPEF of design ime")

    # Check the constraints name only ports of the netlist
    sdc = read(folder, "ime_func.sdc")
    if sdc:
        named = set()
        for group in re.findall(r"get_ports\s+\{([^}]*)\}", sdc):
            named.update(group.split())
        unknown = sorted(name for name in named if name not in ports and not any(
            bit.startswith(name + "[") for bit in ports))
        report(named and not unknown, f"ime_func.sdc names {len(named)} ports, unknown {unknown[:5]}")
        for clock, period in (("clk", 904.2), ("cfg_clk", 4069.0)):
            found = re.search(rf"create_clock -name {clock} -period ([\d.]+)", sdc)
            report(found is not None and math.isclose(float(found.group(1)), period, abs_tol=0.01),
                   f"ime_func.sdc creates {clock} at {period} ps")

    # Check the power assumption names the netlist's macros
    power = read(folder, "ime_power.txt")
    if power and netlist:
        instances = re.findall(r"^(u_\S+/u_macro)\s+(fakeregfile_128x64|fakeram7_256x32)\s*$", power, re.M)
        placed = set(re.findall(r"^\s*(fakeregfile_128x64|fakeram7_256x32)\s+\\?(\S+)\s*\(", netlist, re.M))
        listed = {(macro, instance) for instance, macro in instances}
        report(len(instances) == 8 and listed == placed,
               f"ime_power.txt lists {len(instances)} macros, the netlist holds {len(placed)}")

    # Compare the layout with the abstract
    layout = folder / "ime.gds"
    if not layout.is_file():
        report(False, "ime.gds is missing")
    else:
        try:
            import klayout.db as db
        except ImportError:
            report(False, "ime.gds not read: no klayout module in this Python")
        else:
            print("handoff: reading ime.gds", flush=True)
            reader = db.Layout()
            reader.read(str(layout))
            tops = [cell.name for cell in reader.top_cells()]
            report(tops == ["ime"], f"ime.gds has the one top cell ime ({tops[:3]})")
            if tops and width:
                box = reader.top_cells()[0].dbbox()
                report(box.left >= -1e-3 and box.bottom >= -1e-3 and box.right <= width + 1e-3
                       and box.top <= height + 1e-3,
                       f"ime.gds drawing {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um "
                       f"lies inside the abstract's 0 0 {width} {height}")

    print(f"handoff: {failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
