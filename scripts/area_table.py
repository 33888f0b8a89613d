#!/usr/bin/env python3
# ============================================================================
# area_table.py: revision B's cell area over revision A, by function
# ============================================================================
"""Usage: area_table.py [--first DIR] [--second DIR] [--platform DIR] [--levels LEVEL ...]

Each DIR is a build folder with synth/LEVEL/netlist.v and the floorplan,
placed and final DEFs in pnr/LEVEL (defaults build and build/b, run from
the repository). The tables go to standard output as reStructuredText."""

import argparse
import os
import re
from pathlib import Path


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Views and files
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Unreadable(f"{path}: {name} has no SIZE")
            outputs = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1))
            masters[name] = {"area": float(size.group(1)) * float(size.group(2)),
                             "block": bool(re.search(r"^\s*CLASS\s+BLOCK", body, re.M)),
                             "outputs": outputs}
    return masters


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if text.count("endmodule") != 1:
        raise Unreadable(f"{path}: expected one flat module")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = unescape(name.strip())
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise Unreadable(f"{path}: unread statement '{statement[:80]}'")
        master, name, connections = instance.group(1), unescape(instance.group(2)), instance.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", connections):
            value = value.strip()
            if value.startswith("{"):
                bits = [unescape(bit.strip()) for bit in value[1:-1].split(",")]
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            elif value:
                pins[pin] = unescape(value)
        instances.append((name, master, pins))
    return ports, instances


def read_def(path, nets=False):
    components = {}
    connections = {}
    rows = []
    units = None
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    fields = line.split()
                    rows.append(tuple(int(fields[index]) for index in (3, 4, 7, 9, 11, 12)))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS ") and nets:
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            text = line.strip()
            if section == "components" and text.startswith("- "):
                fields = text.split()
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    current = connections.setdefault(name, [])
                    text = text[len(text.split()[0]) + 1 + len(text.split()[1]):]
                if current is None:
                    continue
                head = text.split(" + ")[0] if not text.startswith("+") else ""
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    current.append((instance.replace("\\", ""), pin))
                if text.startswith("+") or " + " in text or text.endswith(";"):
                    current = None
    if units is None or not components:
        raise Unreadable(f"{path}: no units or components")
    return {"units": units, "components": components, "nets": connections, "rows": rows}


def core_area(layout):
    # Core as the floorplan check reads it: the bounding box of the rows,
    # each one ASAP7 site (0.27 um) high
    if not layout["rows"]:
        raise Unreadable("no rows")
    height = round(0.27 * layout["units"])
    x_low = min(row[0] for row in layout["rows"])
    y_low = min(row[1] for row in layout["rows"])
    x_high = max(row[0] + row[2] * row[4] for row in layout["rows"])
    y_high = max(row[1] + row[3] * height for row in layout["rows"])
    return (x_high - x_low) * (y_high - y_low) / layout["units"] ** 2


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")


def register(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def label(rules, name, what):
    for pattern, value in rules:
        if re.search(pattern, name):
            return value
    raise Unreadable(f"no group for {what} {name}")


class Netlist:
    """One synthesized level: each cell with its group, fan-out and fan-in."""

    def __init__(self, path, masters, level):
        self.ports, instances = read_netlist(path)
        self.master = {}
        self.kind = {}
        self.group = {}
        outputs = {}
        inputs = {}
        drivers = {}
        loads = {}
        for name, master, pins in instances:
            if master not in masters:
                raise Unreadable(f"{path}: no LEF view of {master}")
            view = masters[master]
            if view["block"] or master.startswith("fakeregfile"):
                kind = "macro"
            elif master.startswith("ICG"):
                kind = "clock_gate"
            elif SEQUENTIAL.match(master):
                kind = "flop"
            elif master.startswith("TIE"):
                kind = "tie"
            else:
                kind = "logic"
            self.master[name] = master
            self.kind[name] = kind
            if kind in ("flop", "clock_gate"):
                self.group[name] = label(level["registers"], register(name), "register")
            outputs[name] = []
            inputs[name] = []
            for pin, net in pins.items():
                if pin in view["outputs"] or pin.split("[")[0] in view["outputs"]:
                    outputs[name].append(net)
                    drivers[net] = (name, pin)
                else:
                    inputs[name].append(net)
                    loads.setdefault(net, []).append((name, pin))

        def endpoint(load, pin):
            kind = self.kind[load]
            if kind == "macro":
                return label(level["outputs"], f"{load}/{pin}", "macro pin")
            return self.group[load]

        def source(net):
            if self.ports.get(net) == "input":
                return label(level["inputs"], net, "input")
            if net.startswith("1'b") or net not in drivers:
                return "constant"
            driver, pin = drivers[net]
            kind = self.kind[driver]
            if kind == "macro":
                return label(level["inputs"], f"{driver}/{pin}", "macro pin")
            if kind == "tie":
                return "constant"
            return self.group[driver]

        # Logic in an order where every driver comes before its loads
        logic = [name for name, kind in self.kind.items() if kind == "logic"]
        waiting = {name: sum(1 for net in inputs[name] if net in drivers and self.kind[drivers[net][0]] == "logic")
                   for name in logic}
        ready = [name for name in logic if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for net in outputs[name]:
                for load, pin in loads.get(net, []):
                    if self.kind[load] == "logic":
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(logic):
            raise Unreadable(f"{path}: combinational loop")

        self.fanout = {}
        for name in reversed(order):
            groups = set()
            for net in outputs[name]:
                if self.ports.get(net) == "output":
                    groups.add(label(level["outputs"], net, "output"))
                for load, pin in loads.get(net, []):
                    if self.kind[load] == "logic":
                        groups |= self.fanout[load]
                    else:
                        groups.add(endpoint(load, pin))
            self.fanout[name] = frozenset(groups)
        self.fanin = {}
        for name in order:
            groups = set()
            for net in inputs[name]:
                if net in drivers and self.kind[drivers[net][0]] == "logic":
                    groups |= self.fanin[drivers[net][0]]
                else:
                    groups.add(source(net))
            self.fanin[name] = frozenset(groups)

    def rows(self, level):
        found = {}
        for name, kind in self.kind.items():
            if kind == "macro":
                continue
            cell = {"kind": kind, "group": self.group.get(name),
                    "fanout": self.fanout.get(name, frozenset()), "fanin": self.fanin.get(name, frozenset())}
            for key, title, rule in level["rows"]:
                if rule(cell):
                    found[name] = key
                    break
            else:
                raise Unreadable(f"cell {name} matches no row")
        return found


# ----------------------------------------------------------------------------
# Rows of each level
# ----------------------------------------------------------------------------

def logic(cell):
    return cell["kind"] == "logic"


def flops_of(*groups):
    return lambda cell: cell["kind"] in ("flop", "clock_gate") and cell["group"] in groups


def any_cell(cell):
    return True


BANK = {
    "registers": [
        (r"\.status_parity$", "parity"),
        (r"\.status_q$", "status"),
        (r"\.serializing_q$", "serializing"),
        (r"\.read_cause$", "cause"),
        (r"\.u_clock_gate\.u_icg$", "gate"),
    ],
    "inputs": [
        (r"^wb_", "writeback"),
        (r"^alloc_", "allocation"),
        (r"^head_row", "head_row"),
        (r"^read_row", "read_row"),
        (r"^(clk|rst_n|scan_)", "control"),
        (r"u_sram\.u_memory/", "memory"),
    ],
    "outputs": [
        (r"^head_triple", "triple"),
        (r"^head_parity_err", "parity_error"),
        (r"^read_cause", "cause_out"),
        (r"^read_word", "word_out"),
        (r"^scan_out", "control"),
        (r"u_sram\.u_memory/", "memory"),
    ],
}
BANK["rows"] = [
    ("lane", "Status parity bit through the twelve-port select",
     lambda cell: logic(cell) and cell["fanout"] == {"parity"} and cell["fanin"] <= {"writeback", "constant"}),
    ("flops", "Status parity flops, one an entry", flops_of("parity")),
    ("update", "Parity update (old parity, old bits, new parity)",
     lambda cell: logic(cell) and cell["fanout"] == {"parity"}),
    ("select", "``head_parity_err`` select",
     lambda cell: logic(cell) and cell["fanout"] == {"parity_error"} and "head_row" in cell["fanin"]),
    ("shared", "Status XOR shared by the parity update and the check",
     lambda cell: logic(cell) and "parity" in cell["fanout"]
     and cell["fanout"] <= {"parity", "triple", "parity_error"} and cell["fanout"] & {"triple", "parity_error"}),
    ("check", "Rest of each entry's check, into the loop triple",
     lambda cell: logic(cell) and cell["fanout"] <= {"triple", "parity_error"}),
    ("rest", "revision A's logic", any_cell),
]
BANK["estimate"] = ("lane", "flops", "update", "shared", "check", "select")

COMMIT = {
    "registers": [
        (r"^u_loop\.(first_bank_q|head_q|row_q|head_row_n_q|read_row_n_q|tail_q)$", "loop"),
        (r"^u_loop\.walk_step_q$", "walk"),
        (r"^u_loop\.group_status_error$", "status_error"),
        (r"^u_loop\.group_retire$", "group_retire"),
        (r"^u_loop\.group_", "group"),
        (r"^u_map\.", "map"),
        (r"^u_output\.spare_retire$", "spare_retire"),
        (r"^u_output\.spare_error$", "spare_error"),
        (r"^u_output\.spare_pc$", "spare_pc"),
        (r"^u_output\.spare_cause$", "spare_cause"),
        (r"^u_output\.spare_flush_index$", "spare_flush_index"),
        (r"^u_output\.spare_(flush|fault)$", "spare_flush"),
        (r"^u_output\.spare_(index|fields)$", "spare_data"),
        (r"^u_output\.machine_check_q$", "check_q"),
        (r"^u_output\.head$", "head"),
        (r"^u_output\.(ret_|fl_)", "retire"),
        (r"^u_output\.flush_pc_offset$", "flush_pc"),
        (r"^u_output\.flush_cause$", "flush_cause"),
        (r"^u_output\.flush_", "flush"),
        (r"^u_output\.retired_count$", "count"),
    ],
    "inputs": [
        (r"^head_triple", "triple"),
        (r"^head_parity_err", "parity_error"),
        (r"^read_word", "word"),
        (r"^read_cause", "cause"),
        (r"^tail", "tail"),
        (r"^(clk|rst_n|scan_)", "control"),
    ],
    "outputs": [
        (r"^(head_row|read_row)", "rows_out"),
        (r"^(ret_|fl_)", "retire_out"),
        (r"^flush_", "flush_out"),
        (r"^retired_count", "count_out"),
        (r"^head", "head_out"),
        (r"^scan_out", "control"),
    ],
}
SPARE = {"spare_retire", "spare_error", "spare_pc", "spare_cause", "spare_flush_index", "spare_flush", "spare_data"}
MASK = {"group_retire", "spare_retire", "spare_error", "check_q", "control", "constant"}
FLUSH = {"flush", "flush_cause", "flush_pc", "flush_out", "spare_pc", "spare_cause", "spare_flush_index",
         "spare_flush", "check_q"}
LOOP = {"loop", "walk", "group", "group_retire", "status_error", "rows_out", "head", "head_out"}
COMMIT["rows"] = [
    ("check", "Word parity trees and slot error select (C3)",
     lambda cell: logic(cell) and "spare_error" in cell["fanout"]
     and cell["fanout"] <= {"spare_error", "spare_pc", "spare_data"}),
    ("spare", "Spare stage registers", flops_of(*SPARE)),
    ("cut", "Retire mask, group cut and count",
     lambda cell: (logic(cell) and cell["fanin"] <= MASK and cell["fanin"] & {"group_retire", "spare_retire"})
     or flops_of("check_q")(cell)),
    ("flush", "Flush entry, PC and cause, with the failing word's",
     lambda cell: logic(cell) and cell["fanout"] <= FLUSH),
    ("walk", "Retire loop, machine-check walk and head pointer",
     lambda cell: (logic(cell) and cell["fanout"] <= LOOP) or flops_of("loop", "walk", "status_error", "head")(cell)),
    ("rest", "rotation, map update and retire outputs", any_cell),
]
COMMIT["estimate"] = ("check", "cut")

TOP = {
    "registers": [
        (r"^u_alloc\.group_parity$", "word_parity"),
        (r"^u_machine_check\.", "capture"),
        (r"^u_axi_slave\.axi_rdata$", "axi_read"),
        (r"^u_alloc\.", "allocation"),
        (r"^u_writeback\.", "writeback"),
        (r"^u_redirect\.", "redirect"),
        (r"^u_fault_capture\.", "fault"),
        (r"^u_axi_slave\.", "axi"),
        (r"^u_(core|axi)_reset\.", "reset"),
    ],
    "inputs": [
        (r"^disp_", "dispatch"),
        (r"^wb_", "writeback_in"),
        (r"^axi_", "axi_in"),
        (r"^(clk|aclk|rst_n|aresetn|scan_)", "control"),
        (r"^u_bank\d/", "bank_pins"),
        (r"^u_commit/", "commit_pins"),
    ],
    "outputs": [
        (r"^u_bank\d/alloc_word", "bank_word"),
        (r"^u_bank\d/", "bank_pins"),
        (r"^u_commit/", "commit_pins"),
        (r"^(disp_|ret_|fl_|redir_|axi_|scan_out|status_)", "outputs"),
    ],
}
TOP["rows"] = [
    ("trees", "Word parity trees at allocation",
     lambda cell: logic(cell) and cell["fanout"] == {"word_parity"}),
    ("parity_flops", "Word parity registers", flops_of("word_parity")),
    ("lanes", "Parity lanes of the rotation to the banks",
     lambda cell: logic(cell) and "word_parity" in cell["fanin"]),
    ("capture", "Machine-check capture registers and count",
     lambda cell: flops_of("capture")(cell) or (logic(cell) and cell["fanout"] <= {"capture"})),
    ("read", "AXI read of the capture registers",
     lambda cell: logic(cell) and cell["fanout"] <= {"axi_read", "outputs"} and "axi_in" in cell["fanin"]
     or logic(cell) and "capture" in cell["fanin"]),
    ("rest", "revision A's logic", any_cell),
]
TOP["estimate"] = ()


LEVELS = {"rob_bank": BANK, "rob_commit": COMMIT, "fumarole_rob": TOP}
COPIES = {"rob_bank": 4, "rob_commit": 1, "fumarole_rob": 1}
ESTIMATES = {"rob_bank": (205.0, "status parity"), "rob_commit": (100.0, "word parity check and group cut")}


# ----------------------------------------------------------------------------
# Cells that the flow adds
# ----------------------------------------------------------------------------

FLOW_ROWS = [
    ("placement", "Repair at placement (buffers, remapped gates, sizes)"),
    ("tree", "Clock tree"),
    ("hold", "Hold buffers"),
    ("later", "Repair after the clock tree and on routes"),
    ("ports", "Port buffers"),
    ("fixed", "Tie cells, taps and end caps"),
]
STAGES = ("1_floorplan", "2_place", "3_cts", "4_route", "5_final")


def flow_row(name, master, first_stage):
    if master.startswith(("TAPCELL", "TIE")):
        return "fixed"
    if re.match(r"^(clkbuf|clkload|aclk_delay)", name) or name.endswith("clock_buffer"):
        return "tree"
    if re.match(r"^hold\d+$", name):
        return "hold"
    if name.endswith("port_buffer") or re.match(r"^scan_out_\d+_buffer$", name):
        return "ports"
    if re.match(r"^(rebuffer|remap|split|clone|load_slew|max_length|max_cap|max_fanout|wire)\d+$", name):
        return "placement" if first_stage in ("1_floorplan", "2_place") else "later"
    raise Unreadable(f"flow cell {name} ({master}) fits no row")


def is_macro(masters, master):
    return masters[master]["block"] or master.startswith("fakeregfile")


def serve(layout, masters, assigned, added):
    """Rows that each added cell serves, through other added cells, split
    evenly over the pins that it drives."""
    components = layout["components"]
    loads = {}
    outputs = {}
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                loads.setdefault(net, []).append(("port", None))
            elif instance not in components:
                raise Unreadable(f"net {net} reaches unknown {instance}")
            elif pin in masters[components[instance]]["outputs"]:
                outputs.setdefault(instance, []).append(net)
            else:
                loads.setdefault(net, []).append((instance, pin))
    weights = {}

    def reach(name, trail):
        if name in weights:
            return weights[name]
        if name in trail:
            raise Unreadable(f"added cells form a loop at {name}")
        trail.add(name)
        found = {}
        sinks = [load for net in outputs.get(name, []) for load in loads.get(net, [])]
        for instance, pin in sinks:
            if instance in added:
                share = reach(instance, trail)
            elif instance == "port":
                share = {"ports": 1.0}
            elif pin in ("SI", "SE"):
                share = {"scan": 1.0}
            else:
                share = {assigned.get(instance, "rest"): 1.0}
            for row, weight in share.items():
                found[row] = found.get(row, 0.0) + weight / len(sinks)
        trail.discard(name)
        weights[name] = found or {"none": 1.0}
        return weights[name]

    for name in sorted(added):
        reach(name, set())
    return weights


def measure(build, level, masters):
    """Area and cell count of every row of one revision at one level."""
    config = LEVELS[level]
    netlist = Netlist(Path(build, "synth", level, "netlist.v"), masters, config)
    assigned = netlist.rows(config)
    layouts = {stage: read_def(Path(build, "pnr", level, f"{stage}.def"), nets=stage == "5_final")
               for stage in STAGES}
    floorplan = layouts["1_floorplan"]["components"]
    placed = layouts["2_place"]["components"]
    final = layouts["5_final"]["components"]
    area = {}
    count = {}
    as_placed = {}

    def size(master):
        return masters[master]["area"]

    def add(row, value, cells):
        area[row] = area.get(row, 0.0) + value
        count[row] = count.get(row, 0) + cells

    def add_placed(row, value):
        as_placed[row] = as_placed.get(row, 0.0) + value

    # Synthesized cells, each with its master at the floorplan (scan flops)
    for name, row in assigned.items():
        if name not in floorplan:
            raise Unreadable(f"{level}: {name} is not in the floorplan")
        add(row, size(floorplan[name]), 1)

    # Synthesized cells that repair resized or took out
    for name, row in assigned.items():
        if name in placed:
            add_placed(row, size(placed[name]))
            add_placed("placement", size(placed[name]) - size(floorplan[name]))
            add("placement", size(placed[name]) - size(floorplan[name]), 0)
            if name in final:
                add("later", size(final[name]) - size(placed[name]), 0)
            else:
                add("later", -size(placed[name]), -1)
        else:
            add_placed("placement", -size(floorplan[name]))
            add("placement", -size(floorplan[name]), -1)

    # Cells that the flow adds, by the stage that first holds them
    added = {}
    for name, master in final.items():
        if name in netlist.kind or master.startswith("FILLER") or is_macro(masters, master):
            continue
        first = next(stage for stage in STAGES if name in layouts[stage]["components"])
        added[name] = flow_row(name, master, first)
        add(added[name], size(master), 0 if master.startswith("TAPCELL") else 1)
    for name, master in placed.items():
        if name not in netlist.kind and not is_macro(masters, master):
            add_placed(flow_row(name, master, "2_place"), size(master))

    # The same cells by the row whose pins they reach
    served_area = {}
    served_count = {}
    for name, weights in serve(layouts["5_final"], masters, assigned, set(added)).items():
        if final[name].startswith("TAPCELL"):
            continue
        for row, weight in weights.items():
            key = (added[name], row)
            served_area[key] = served_area.get(key, 0.0) + weight * size(final[name])
            served_count[key] = served_count.get(key, 0.0) + weight

    # Measured figures, as the floorplan check reads them
    def used(components):
        return sum(size(master) for master in components.values() if not master.startswith("FILLER"))

    def cells(components):
        return sum(1 for master in components.values()
                   if not master.startswith(("FILLER", "TAPCELL")) and not is_macro(masters, master))

    figures = {
        "area": area,
        "count": count,
        "as_placed": as_placed,
        "served_area": served_area,
        "served_count": served_count,
        "core": core_area(layouts["1_floorplan"]),
        "macros": sum(size(master) for master in final.values() if is_macro(masters, master)),
        "taps": sum(size(master) for master in floorplan.values() if master.startswith("TAPCELL")),
        "floorplan": used(floorplan),
        "placed": used(placed),
        "final": used(final),
        "final_cells": cells(final),
    }

    # Every cell of the final layout and of the floorplan sits in one row
    rows = [key for key, title, rule in config["rows"]]
    if abs(figures["final"] - figures["macros"] - sum(area.values())) > 0.01 \
            or figures["final_cells"] != sum(count.values()):
        raise Unreadable(f"{build} {level}: the rows do not add up to the final layout")
    if abs(figures["floorplan"] - figures["macros"] - figures["taps"] - sum(area[row] for row in rows if row in area)) \
            > 0.01:
        raise Unreadable(f"{build} {level}: the rows do not add up to the floorplan")
    return figures


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(intro, header, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [intro, "", rule, "  ".join(f"{item:<{width}}" for item, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(f"{item:<{width}}" if index == 0 else f"{item:>{width}}"
                             for index, (item, width) in enumerate(zip(line, widths))).rstrip())
    out += [rule, ""]
    return "\n".join(out)


def level_tables(level, first, second):
    config = LEVELS[level]
    function_rows = [key for key, title, rule in config["rows"] if key != "rest"]
    names = {key: f"{1 + function_rows.index(key)}. {title}" for key, title, rule in config["rows"] if key != "rest"}
    names["rest"] = "Remainder: " + dict((key, title) for key, title, rule in config["rows"])["rest"]
    growth = second["final"] - first["final"]
    growth_cells = second["final_cells"] - first["final_cells"]

    def delta(key, figure="area"):
        return second[figure].get(key, 0) - first[figure].get(key, 0)

    def line(title, value, cells, estimate="--"):
        return [title, f"{value:+.1f}", f"{cells:+d}", f"{100.0 * value / growth:.1f}%", estimate]

    def listed(keys):
        return ", ".join(str(number) for number in sorted(1 + function_rows.index(key) for key in keys))

    # Growth by row, netlist first, then the cells that the flow adds
    lines = [line(names[key], delta(key), delta(key, "count")) for key in function_rows + ["rest"]]
    if level in ESTIMATES:
        estimate, name = ESTIMATES[level]
        keys = config["estimate"]
        lines.append(line(f"Rows {listed(keys)}, the {name}", sum(delta(key) for key in keys),
                          sum(delta(key, "count") for key in keys), f"{estimate:.0f}"))
    netlist_rows = function_rows + ["rest"]
    lines.append(line("Netlist at the floorplan, with scan flops", sum(delta(key) for key in netlist_rows),
                      sum(delta(key, "count") for key in netlist_rows)))
    lines += [line(title, delta(key), delta(key, "count")) for key, title in FLOW_ROWS]
    lines.append(line("Placed and routed, measured", growth, growth_cells))
    rows_area = sum(delta(key) for key in netlist_rows + [key for key, title in FLOW_ROWS])
    rows_cells = sum(delta(key, "count") for key in netlist_rows + [key for key, title in FLOW_ROWS])
    if abs(rows_area - growth) > 0.01 or rows_cells != growth_cells:
        raise Unreadable(f"{level}: the rows add up to {rows_area:.2f} um2 and {rows_cells} cells, "
                         f"against {growth:.2f} um2 and {growth_cells} cells measured")
    text = table(f"The table below gives the growth of ``{level}`` from revision A to revision B. "
                 f"At the floorplan it is {second['floorplan'] - first['floorplan']:+.1f} um2.",
                 ["Row", "Area (um2)", "Cells", "Share", "Estimate (um2)"], lines)

    # Cells that the flow adds, by the row that they serve
    lines = []
    names.update({"scan": "Scan chains (scan inputs)", "ports": "Output ports", "none": "No load"})
    for row in netlist_rows + ["scan", "ports", "none"]:
        value = sum(delta((kind, row), "served_area") for kind, title in FLOW_ROWS)
        cells = sum(delta((kind, row), "served_count") for kind, title in FLOW_ROWS)
        hold = delta(("hold", row), "served_count")
        if abs(value) >= 0.05 or abs(cells) >= 0.5:
            lines.append([names[row], f"{value:+.1f}", f"{cells:+.0f}", f"{hold:+.0f}"])
    text += "\n" + table(f"The table below splits the growth of the cells that the flow adds to ``{level}`` "
                         "by the row whose pins they drive.",
                         ["Row served", "Area (um2)", "Cells", "Hold buffers"], lines)

    # Utilization of a partition with a row's growth taken out or halved
    if level not in ESTIMATES:
        return text
    core = second["core"]
    start = second["floorplan"] / core
    placed = second["placed"] / core
    lines = []
    for key in netlist_rows:
        value = delta(key)
        lines.append([names[key].split(":")[0], f"{value:+.1f}", f"{100 * (start - value / core):.1f}%",
                      f"{100 * (start - value / 2 / core):.1f}%",
                      f"{100 * (placed - delta(key, 'as_placed') / core):.1f}%"])
    keys = config["estimate"]
    value = sum(delta(key) for key in keys)
    lines.append([f"Rows {listed(keys)}", f"{value:+.1f}", f"{100 * (start - value / core):.1f}%",
                  f"{100 * (start - value / 2 / core):.1f}%",
                  f"{100 * (placed - sum(delta(key, 'as_placed') for key in keys) / core):.1f}%"])
    value = delta("placement", "as_placed")
    lines.append(["Repair at placement, as placed", f"{value:+.1f}", f"{100 * start:.1f}%", f"{100 * start:.1f}%",
                  f"{100 * (placed - value / core):.1f}%"])
    text += "\n" + table(f"The table below gives the utilization of revision B's ``{level}`` "
                         f"({100 * start:.1f}% at the floorplan, {100 * placed:.1f}% placed, over "
                         f"{core:.1f} um2 of rows) with one row's growth taken out or halved.",
                         ["Row", "Growth (um2)", "Floorplan, out", "Floorplan, halved", "Placed, out"], lines)
    return text


def block_table(results):
    lines = []
    totals = [0, 0, 0.0]
    for level, (first, second) in results.items():
        copies = COPIES[level]
        growth = second["final_cells"] - first["final_cells"]
        totals[0] += copies * first["final_cells"]
        totals[1] += copies * second["final_cells"]
        totals[2] += copies * (second["final"] - first["final"])
        lines.append([f"``{level}``", f"{copies}", f"{first['final_cells']:,}", f"{second['final_cells']:,}",
                      f"{growth:+,}", f"{copies * growth:+,}", f"{copies * (second['final'] - first['final']):+.1f}"])
    lines.append(["Block", "--", f"{totals[0]:,}", f"{totals[1]:,}", "--", f"{totals[1] - totals[0]:+,}",
                  f"{totals[2]:+.1f}"])
    return table(f"The table below gives the placed cells of the block, {totals[0]:,} in revision A and "
                 f"{totals[1]:,} in revision B ({100.0 * (totals[1] - totals[0]) / totals[0]:+.1f}%).",
                 ["Level", "Copies", "Cells, A", "Cells, B", "Growth", "Growth, all copies", "Area, all copies (um2)"],
                 lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first", default="build", help="revision A's build folder")
    parser.add_argument("--second", default="build/b", help="revision B's build folder")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=list(LEVELS))
    arguments = parser.parse_args()

    lef = Path(arguments.platform, "lef")
    views = [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    views.append(lef / "fakeregfile_64x64.lef")
    views += [Path(arguments.first, "pnr", level, f"{level}.lef") for level in ("rob_bank", "rob_commit")]
    try:
        masters = read_lef(views)
        results = {}
        for level in arguments.levels:
            results[level] = (measure(arguments.first, level, masters), measure(arguments.second, level, masters))
            print(level_tables(level, *results[level]))
        if len(results) == len(LEVELS):
            print(block_table(results))
    except (Unreadable, OSError) as error:
        raise SystemExit(f"area_table: {error}")


if __name__ == "__main__":
    main()
