#!/usr/bin/env python3
"""Compare the hand-off timing models' port arcs with OpenSTA's figures on the flat block.

usage: model_arcs.py --slow-model SS.lib --slow-timing SS.tsv --fast-model FF.lib
                     --fast-timing FF.tsv --tolerance PS --detail DETAIL.tsv
"""

import argparse
import bisect
import re
import sys

ITEM = re.compile(
    r"\s*(?:(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<simple>\w+)\s*:\s*(?P<value>[^;]*);"
    r"|(?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;?)"
)

INTERFACES = (
    ("link_inputs", re.compile(r"link\d+_(valid|data\[\d+\])$")),
    ("link_outputs", re.compile(r"link\d+_ready$")),
    ("trigger_word", re.compile(r"trig_")),
    ("ahb", re.compile(r"ahb_")),
    ("scan", re.compile(r"(scan|test)_")),
)

# The reset ports carry set_max_delay bounds, not port budgets, so their arcs
# in the model say nothing about the chip's budget and are left out.
RESETS = ("core_rst_n", "fabric_rst_n")

# Which side of each model is compared at which corner: late clock-to-output
# and setup at SS, early clock-to-output and hold at FF. The models keep their
# early clock-to-output in the timing groups that carry an sdf_cond.
CHECKS = {
    "SS": {"output": ("rising_edge", False), "setup": ("setup_rising", False)},
    "FF": {"output": ("rising_edge", True), "hold": ("hold_rising", False)},
}
TABLES = {"output": "cell_{}", "setup": "{}_constraint", "hold": "{}_constraint"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = [arg.strip().strip('"') for arg in args.split(",")] if args.strip() else []
        self.attributes = {}
        self.children = []


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        match = ITEM.match(text, position)
        if not match:
            if text[position:].strip():
                sys.exit(f"{path}: cannot read from '{text[position:position + 40]}'")
            break
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), match.group("group_args"))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple")] = match.group("value").strip().strip('"')
        else:
            args = match.group("complex_args")
            stack[-1].attributes[match.group("complex")] = \
                re.findall(r'"([^"]*)"', args) if '"' in args else [arg.strip() for arg in args.split(",")]
    return root


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def interpolate(axis, value):
    """Index and weight of value on axis; outside the table the end segment is extended."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0], {}) if group.args else {}
        self.variables = [template.get(f"variable_{n}") for n in (1, 2) if template.get(f"variable_{n}")]
        self.indices = []
        for n in range(1, len(self.variables) + 1):
            index = group.attributes.get(f"index_{n}", template.get(f"index_{n}"))
            self.indices.append(numbers(index[0] if isinstance(index, list) else index))
        self.rows = [numbers(row) for row in group.attributes["values"]]

    def lookup(self, point):
        if not self.variables:
            return self.rows[0][0]
        row, row_weight = interpolate(self.indices[0], point[self.variables[0]])
        if len(self.variables) == 1:
            line = self.rows[0]
            return line[row] + row_weight * (line[row + 1] - line[row]) if len(line) > 1 else line[0]
        column, column_weight = interpolate(self.indices[1], point[self.variables[1]])

        def at(i, j):
            return self.rows[min(i, len(self.rows) - 1)][min(j, len(self.rows[0]) - 1)]

        top = at(row, column) + column_weight * (at(row, column + 1) - at(row, column))
        bottom = at(row + 1, column) + column_weight * (at(row + 1, column + 1) - at(row + 1, column))
        return top + row_weight * (bottom - top)


def model_arcs(path):
    """{(port, related pin, timing type, early, table name): Table}, and {output port: its capacitance}"""
    library = parse(path)
    top = library.children[0]
    templates = {}
    for group in top.children:
        if group.kind == "lu_table_template":
            templates[group.args[0]] = {
                key: (value[0] if isinstance(value, list) else value) for key, value in group.attributes.items()}
    cells = [group for group in top.children if group.kind == "cell"]
    if len(cells) != 1:
        sys.exit(f"{path}: {len(cells)} cells, one wanted")
    arcs = {}
    capacitances = {}
    pending = [cells[0]]
    while pending:
        group = pending.pop()
        if group.kind != "pin":
            pending.extend(group.children)
            continue
        if group.attributes.get("direction") == "output":
            capacitances[group.args[0]] = float(group.attributes.get("capacitance", 0.0))
        for timing in group.children:
            if timing.kind != "timing":
                continue
            key = (group.args[0], timing.attributes.get("related_pin"), timing.attributes.get("timing_type"),
                   "sdf_cond" in timing.attributes)
            for table in timing.children:
                if "values" in table.attributes:
                    arcs[key + (table.kind,)] = Table(table, templates)
    return arcs, capacitances


def interface(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    return "other"


def compare(corner, model_path, timing_path):
    """Rows of (corner, check, port, clock, edge, OpenSTA, model), and the ports missing on either side."""
    arcs, capacitances = model_arcs(model_path)
    rows, missing, measured = [], [], set()
    try:
        lines = [line.split() for line in open(timing_path) if line.strip() and not line.startswith("#")]
    except OSError as error:
        return rows, [f"{corner}: {error}"]
    for fields in lines:
        if len(fields) != 8:
            missing.append(f"{corner}: cannot read '{' '.join(fields)}' in {timing_path}")
            continue
        check, port, clock, edge, value, clock_slew, port_slew, load = fields
        timing_type, early = CHECKS[corner][check]
        table = arcs.get((port, clock, timing_type, early, TABLES[check].format(edge)))
        measured.add((check, port, clock))
        if table is None:
            missing.append(f"{corner} {check} {port} {clock} {edge}: no arc in the model")
            continue
        point = {"input_net_transition": float(clock_slew), "related_pin_transition": float(clock_slew)}
        if check == "output":
            # The output tables count the whole net: the model's own pin
            # capacitance (the block's wire to the port) and the SDC's load.
            # A timer reading the model adds the two as well (OpenSTA's
            # report_dcalc on the model read 585.96 ps for link5_ready at
            # SS, the table at 13.18 + 4 fF).
            point["total_output_net_capacitance"] = float(load) + capacitances.get(port, 0.0)
        else:
            point["constrained_pin_transition"] = float(port_slew)
        rows.append((corner, check, port, clock, edge, float(value), table.lookup(point)))
    for check, (timing_type, early) in CHECKS[corner].items():
        for port, clock, kind, sdf_cond, _ in arcs:
            if kind == timing_type and sdf_cond == early and port not in RESETS \
                    and (check, port, clock) not in measured:
                missing.append(f"{corner} {check} {port} {clock}: no OpenSTA figure")
    if not lines:
        missing.append(f"{corner}: no OpenSTA figures in {timing_path}")
    return rows, sorted(set(missing))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow-model", required=True)
    parser.add_argument("--slow-timing", required=True)
    parser.add_argument("--fast-model", required=True)
    parser.add_argument("--fast-timing", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--detail", required=True)
    options = parser.parse_args()

    rows, missing = compare("SS", options.slow_model, options.slow_timing)
    fast_rows, fast_missing = compare("FF", options.fast_model, options.fast_timing)
    rows += fast_rows
    missing += fast_missing

    with open(options.detail, "w") as detail:
        detail.write("# corner\tcheck\tinterface\tport\tclock\tedge\topensta_ps\tmodel_ps\tdifference_ps\n")
        for corner, check, port, clock, edge, measured, modelled in rows:
            detail.write(f"{corner}\t{check}\t{interface(port)}\t{port}\t{clock}\t{edge}\t"
                         f"{measured:.2f}\t{modelled:.2f}\t{modelled - measured:+.2f}\n")

    worst = {}
    for row in rows:
        corner, check, port = row[:3]
        key = (corner, check, interface(port))
        entry = worst.setdefault(key, [set(), None])
        entry[0].add(port)
        if entry[1] is None or abs(row[6] - row[5]) > abs(entry[1][6] - entry[1][5]):
            entry[1] = row

    over = 0
    print(f"{'corner':6} {'check':6} {'interface':13} {'ports':>5} {'worst port':22} {'edge':4} "
          f"{'OpenSTA':>8} {'model':>8} {'diff':>7}  verdict")
    for (corner, check, name), (ports, row) in sorted(worst.items()):
        difference = row[6] - row[5]
        over += abs(difference) > options.tolerance
        print(f"{corner:6} {check:6} {name:13} {len(ports):5} {row[2]:22} {row[4]:4} "
              f"{row[5]:8.1f} {row[6]:8.1f} {difference:+7.1f}  "
              f"{'over' if abs(difference) > options.tolerance else 'within'}")
    for line in missing[:20]:
        print(f"missing: {line}")
    if len(missing) > 20:
        print(f"missing: {len(missing) - 20} more")
    met = rows and not over and not missing
    print(f"{'PASS' if met else 'MISS'} model_arcs {over} interfaces over {options.tolerance:g} ps, "
          f"{len(missing)} arcs on one side only, {len(rows)} arcs compared")
    sys.exit(0 if met else 1)


if __name__ == "__main__":
    main()
