#!/usr/bin/env python3
# ============================================================================
# check_abstract.py: a level's LEF abstract against its routed DEF
# ============================================================================
"""Check the outline, pins, supply pins, obstructions and keep-out of a LEF.

Usage: check_abstract.py LEVEL LEVEL.lef 5_final.def SETTINGS.tcl
"""
import re
import sys

TOLERANCE = 0.0005


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def read_lef(path, level):
    text = "\n".join(line.split("#", 1)[0] for line in open(path).read().splitlines())
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if not macro or macro.group(1) != level:
        raise SystemExit(f"check_abstract: no MACRO {level} in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    if not size or not kind:
        raise SystemExit(f"check_abstract: MACRO {level} has no SIZE or CLASS")

    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).lower() if use else "signal",
            "shapes": layer_rects(pin_body),
        }
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = layer_rects(obstruction.group(1)) if obstruction else []
    return kind.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions


def layer_rects(text):
    shapes = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise SystemExit(f"check_abstract: unreadable shape '{statement.strip()}'")
            shapes.append((layer, tuple(float(value) for value in words[1:])))
    return shapes


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit("check_abstract: the DEF has no PINS section")

    # Every port's shapes, moved to its place
    pins = {}
    for entry in section.group(1).split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit(f"check_abstract: unreadable DEF pin '{entry.strip()[:60]}'")
        name = words[1]
        pin = {"direction": None, "use": "signal", "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1].lower()
            elif word == "USE":
                pin["use"] = words[index + 1].lower()
            elif word == "LAYER":
                corners = [int(value) for value in words[index + 2:index + 6]]
                pending.append((words[index + 1], corners))
                index += 5
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y = int(words[index + 1]), int(words[index + 2])
                orient = words[index + 3]
                for layer, (x1, y1, x2, y2) in pending:
                    ax, ay = transform(orient, x1, y1)
                    bx, by = transform(orient, x2, y2)
                    box = (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
                    pin["shapes"].append((layer, tuple(value / units for value in box)))
                pending = []
                index += 3
            index += 1
        if pending:
            raise SystemExit(f"check_abstract: DEF pin {name} has shapes without a place")
        pins[name] = pin

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for layer, *corners in re.findall(r"-\s+LAYER\s+(\w+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
            blockages.append((layer, tuple(int(value) / units for value in corners)))
    return die, pins, blockages


def main(arguments):
    if len(arguments) != 4:
        raise SystemExit(__doc__)
    level, lef_path, def_path, settings_path = arguments
    settings = open(settings_path).read()
    supply_layers = re.search(r"^set\s+pdn_pin_layers\s+(.+)$", settings, re.M)
    signal_layers = re.search(r"^set\s+signal_layers\s+M(\d+)-M(\d+)", settings, re.M)
    if not supply_layers or not signal_layers:
        raise SystemExit(f"check_abstract: {settings_path} sets no pdn_pin_layers or signal_layers")
    supply_layers = set(supply_layers.group(1).strip("{} ").split())

    kind, size, lef_pins, obstructions = read_lef(lef_path, level)
    die, def_pins, blockages = read_def(def_path)
    failures = []
    counts = {}

    # Outline
    if kind != "BLOCK":
        failures.append(f"CLASS is {kind}, not BLOCK")
    if not same_box((0, 0) + size, (0, 0, die[2] - die[0], die[3] - die[1])):
        failures.append(f"SIZE {size[0]} x {size[1]} differs from the die {die[2] - die[0]} x {die[3] - die[1]}")

    # Signal pins, each DEF shape exactly
    def_signals = {name for name, pin in def_pins.items() if pin["use"] == "signal"}
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] == "signal"}
    for name in sorted(def_signals - lef_signals):
        failures.append(f"signal pin {name} is missing from the LEF")
    for name in sorted(lef_signals - def_signals):
        failures.append(f"LEF signal pin {name} is not a pin of the DEF")
    for name in sorted(def_signals & lef_signals):
        if def_pins[name]["direction"] != lef_pins[name]["direction"]:
            failures.append(f"pin {name} is {lef_pins[name]['direction']} in the LEF, {def_pins[name]['direction']} in the DEF")
        for layer, box in def_pins[name]["shapes"]:
            if not any(layer == other_layer and same_box(box, other) for other_layer, other in lef_pins[name]["shapes"]):
                failures.append(f"pin {name}: shape {layer} {box} is missing from the LEF")
    counts["signal pins"] = len(def_signals & lef_signals)

    # Supply pins on the grid's pin layers
    for name, use in (("VDD", "power"), ("VSS", "ground")):
        lef_pin = lef_pins.get(name)
        if lef_pin is None or lef_pin["use"] != use:
            failures.append(f"supply pin {name} with USE {use.upper()} is missing from the LEF")
            continue
        layers = {layer for layer, box in lef_pin["shapes"]}
        if not lef_pin["shapes"] or layers - supply_layers:
            failures.append(f"supply pin {name} is on {sorted(layers)}, the grid's pins on {sorted(supply_layers)}")
        for layer, box in def_pins.get(name, {"shapes": []})["shapes"]:
            if not any(layer == other_layer and same_box(box, other) for other_layer, other in lef_pin["shapes"]):
                failures.append(f"supply pin {name}: shape {layer} {box} is missing from the LEF")
        counts[f"{name} shapes"] = len(lef_pin["shapes"])

    # Obstructions over the whole die on every metal layer in use
    top_layer = max(int(signal_layers.group(2)), *(int(layer[1:]) for layer in supply_layers))
    outline = (0.0, 0.0) + size
    for number in range(1, top_layer + 1):
        layer = f"M{number}"
        if not any(layer == other_layer and covers(box, outline) for other_layer, box in obstructions):
            failures.append(f"no obstruction covers the whole die on {layer}")
    counts["blocked layers"] = f"M1-M{top_layer}"

    # Layer blockages of the DEF, such as the keep-out, each written out
    for layer, box in blockages:
        if not any(layer == other_layer and same_box(box, other) for other_layer, other in obstructions):
            failures.append(f"DEF blockage {layer} {box} is not an obstruction of the LEF")
    counts["layer blockages"] = len(blockages)

    for failure in failures:
        print(f"check_abstract: FAIL {level}: {failure}")
    if failures:
        raise SystemExit(1)
    summary = ", ".join(f"{key} {value}" for key, value in counts.items())
    print(f"check_abstract: PASS {level}: {size[0]} x {size[1]} um, {summary}")


if __name__ == "__main__":
    main(sys.argv[1:])
