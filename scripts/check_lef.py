#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# the top's pin plan (specification, Floorplan and clock trees; interface, Top ports)
EDGES = {
    "north": ["sample_*", "decision_*"],
    "west": ["clk", "rst_n", "pclk", "presetn", "apb_*", "scan_en", "test_mode", "scan_in*", "scan_out*"],
}
BUS_LAYERS = {"sample_data": "M5", "sample_valid": "M5", "decision_data": "M7", "decision_valid": "M7"}
SIGNAL_TOP = 7
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obstructions"].append((layer, box))
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
    return macro


def netlist_ports(path, module):
    ports = set()
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"^\s*module\s+{module}\b", line):
                inside = True
            elif inside and re.match(r"^\s*endmodule", line):
                break
            elif inside:
                match = declaration.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        ports.add(name)
                    else:
                        low, high = sorted((int(low), int(high)))
                        ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    return ports


def edge_of(box, width, height):
    left, bottom, right, top = box
    if left <= 0:
        return "west"
    if right >= width:
        return "east"
    if bottom <= 0:
        return "south"
    if top >= height:
        return "north"
    return "inside"


def wanted_edge(name):
    for edge, patterns in EDGES.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="pin edges, order and layers and supply pins of the top's abstract")
    parser.add_argument("lef", nargs="?", default="build/dfse/views/dfse.lef")
    parser.add_argument("--netlist", default="build/dfse/views/dfse.v")
    parser.add_argument("--design", default="dfse")
    args = parser.parse_args()

    results = []

    def check(name, passed, detail):
        passed = bool(passed)
        results.append(passed)
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")

    try:
        macro = read_lef(args.lef)
        ports = netlist_ports(args.netlist, args.design)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL check_lef {args.design}: {error}")
        sys.exit(1)
    if macro["size"] is None or not ports:
        print(f"FAIL check_lef {args.design}: no SIZE in {args.lef} or no ports in {args.netlist}")
        sys.exit(1)
    width, height = macro["size"]
    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}

    # pins against the netlist's ports
    missing = sorted(ports - set(signals))
    extra = sorted(set(signals) - ports)
    check("pin_set", not missing and not extra,
          f"{len(signals)} signal pins for {len(ports)} ports, missing {missing[:5]}, not ports {extra[:5]}")

    # edges and layers
    misplaced = []
    too_high = []
    wrong_layer = []
    centres = {}
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            misplaced.append(f"{name} without a shape")
            continue
        wanted = wanted_edge(name)
        for layer, box in pin["shapes"]:
            edge = edge_of(box, width, height)
            if edge != wanted:
                misplaced.append(f"{name} {edge}")
            if int(layer.lstrip("M")) > SIGNAL_TOP:
                too_high.append(f"{name} {layer}")
            base = name.split("[")[0]
            if base in BUS_LAYERS and layer != BUS_LAYERS[base]:
                wrong_layer.append(f"{name} {layer}")
        layer, box = pin["shapes"][0]
        centres[name] = (box[0] + box[2]) / 2
    check("pin_edges", not misplaced,
          f"{len(signals)} pins, north {EDGES['north']}, west the rest, {len(misplaced)} elsewhere {misplaced[:5]}")
    check("pin_layers", not too_high and not wrong_layer,
          f"samples on M5, decisions on M7, none above M{SIGNAL_TOP}; {len(wrong_layer)} on another layer "
          f"{wrong_layer[:3]}, {len(too_high)} too high {too_high[:3]}")

    # bit order from the west corner
    for bus in ("sample_data", "decision_data"):
        bits = sorted((int(name[len(bus) + 1:-1]), centre) for name, centre in centres.items()
                      if name.startswith(bus + "["))
        faults = [bit for (bit, centre), (_, previous) in zip(bits[1:], bits) if centre <= previous]
        check(f"bit_order/{bus}", bits and not faults,
              f"{len(bits)} bits west to east, {len(faults)} out of order {faults[:5]}")

    # supply pins
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        layers = sorted({layer for layer, box in pin["shapes"]}) if pin else []
        passed = pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER]
        check(f"supply/{name}", passed,
              f"USE {pin['use'] if pin else None}, {len(pin['shapes']) if pin else 0} shapes on {layers} "
              f"(USE {use} on {SUPPLY_LAYER} wanted)")

    # no obstruction over a pin on its layer
    covered = []
    for name, pin in sorted(pins.items()):
        for layer, box in pin["shapes"]:
            if any(obstruction_layer == layer and overlaps(box, obstruction)
                   for obstruction_layer, obstruction in macro["obstructions"]):
                covered.append(f"{name} {layer}")
                break
    obstruction_layers = sorted({layer for layer, box in macro["obstructions"]}, key=lambda layer: (len(layer), layer))
    check("pins_clear", not covered,
          f"obstructions on {obstruction_layers}, {len(covered)} pins under one {covered[:5]}")

    failed = results.count(False)
    if failed:
        print(f"FAIL check_lef {args.design}: {failed} of {len(results)} checks failed")
        sys.exit(1)
    print(f"PASS check_lef {args.design}: {len(results)} checks, {args.lef}")


if __name__ == "__main__":
    main()
