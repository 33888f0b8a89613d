#!/usr/bin/env python3
# ============================================================================
# compare_abstracts.py: two revisions' abstracts and pin orders compared
# ============================================================================

"""Usage: compare_abstracts.py LEVEL FIRST_DIR SECOND_DIR

Each folder holds LEVEL.lef and pin_order.csv of one revision. The check
fails unless both abstracts have the same size and the same pins, each
with the same direction, use, layers and shapes, and unless both pin order
files are equal line for line."""

import csv
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


# LEF abstract
def read_abstract(path, level):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path}: no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.group(1), match.group(2)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise Unreadable(f"{path}: pin {name} has a shape before any layer")
                shapes.append((layer, tuple(words[1:5])))
        direction = re.search(r"^\s*DIRECTION\s+(\S+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)", pin_body, re.M)
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return (size.group(1), size.group(2)), pins


# Pin order
def read_pin_order(path):
    with path.open(newline="") as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2 or rows[0][:3] != ["edge", "position", "pin"]:
        raise Unreadable(f"{path}: no pin order table")
    return rows


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    level, first, second = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    try:
        first_size, first_pins = read_abstract(first / f"{level}.lef", level)
        second_size, second_pins = read_abstract(second / f"{level}.lef", level)
        first_order = read_pin_order(first / "pin_order.csv")
        second_order = read_pin_order(second / "pin_order.csv")
    except (OSError, Unreadable) as error:
        print(f"compare_abstracts: FAIL {level}: {error}")
        return 1

    findings = []
    if first_size != second_size:
        findings.append(f"size {' x '.join(first_size)} against {' x '.join(second_size)}")
    for name in sorted(set(first_pins) | set(second_pins)):
        if name not in second_pins:
            findings.append(f"pin {name} only in {first}")
        elif name not in first_pins:
            findings.append(f"pin {name} only in {second}")
        elif first_pins[name] != second_pins[name]:
            findings.append(f"pin {name} differs: {first_pins[name]} against {second_pins[name]}")
    if len(first_order) != len(second_order):
        findings.append(f"pin order has {len(first_order)} and {len(second_order)} lines")
    for number, (one, other) in enumerate(zip(first_order, second_order), 1):
        if one != other:
            findings.append(f"pin order line {number}: {','.join(one)} against {','.join(other)}")
            break

    for finding in findings[:20]:
        print(f"compare_abstracts: FAIL {level}: {finding}")
    shapes = sum(len(pin[2]) for pin in first_pins.values())
    print(f"compare_abstracts: {level}: size {' x '.join(first_size)} um, {len(first_pins)} pins with "
          f"{shapes} shapes, {len(first_order) - 1} pin order lines, {len(findings)} differences")
    print(f"compare_abstracts: {'PASS' if not findings else 'FAIL'} {level}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
