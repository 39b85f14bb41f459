#!/usr/bin/env python3
"""Timing model against its layout's port timing."""

import argparse
import csv
import re
import sys


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def parse_group(items, position):
    """Read a group's body from after its brace; return it and the position after its closing brace."""
    body = {"attributes": {}, "groups": []}
    while position < len(items):
        item = items[position]
        if item == "}":
            return body, position + 1
        name = item
        position += 1
        if items[position] == ":":
            value = items[position + 1]
            body["attributes"][name] = value.strip('"')
            position += 2
            if position < len(items) and items[position] == ";":
                position += 1
            continue
        if items[position] != "(":
            raise ValueError(f"unexpected {items[position]!r} after {name!r}")
        arguments = []
        position += 1
        while items[position] != ")":
            if items[position] != ",":
                arguments.append(items[position].strip('"'))
            position += 1
        position += 1
        if position < len(items) and items[position] == "{":
            child, position = parse_group(items, position + 1)
            child["type"] = name
            child["arguments"] = arguments
            body["groups"].append(child)
        else:
            body["attributes"].setdefault(name, []).append(arguments)
            if position < len(items) and items[position] == ";":
                position += 1
    raise ValueError("the file ends inside a group")


def read_liberty(path):
    items = tokens(open(path).read())
    if len(items) < 4 or items[0] != "library":
        raise ValueError(f"{path} does not begin with a library group")
    close = items.index(")")
    library, position = parse_group(items, close + 2)
    if position != len(items):
        raise ValueError(f"{path} has text after its library group")
    return library


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip() != ""]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["arguments"][0], {"attributes": {}})
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template["attributes"].get(f"variable_{axis}")
            if variable is None:
                break
            index = group["attributes"].get(f"index_{axis}") or template["attributes"].get(f"index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0]))
        rows = [numbers(row) for row in group["attributes"]["values"][0]]
        if not self.variables:
            self.values = rows[0][0]
        elif len(self.variables) == 1:
            self.values = rows[0]
        else:
            self.values = rows
        self.check_shape()

    def check_shape(self):
        if len(self.variables) == 1 and len(self.values) != len(self.indices[0]):
            raise ValueError("a table's values do not fit its index")
        if len(self.variables) == 2 and (len(self.values) != len(self.indices[0])
                                         or any(len(row) != len(self.indices[1]) for row in self.values)):
            raise ValueError("a table's values do not fit its indices")

    def lookup(self, point):
        """Value at the point, as a timer reads it: linear between index points and beyond the last."""
        if not self.variables:
            return self.values
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise ValueError(f"no value for the table variable {variable}")
            coordinates.append(point[variable])
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        row_values = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], row_values, coordinates[0])


def bracket(index, value):
    if len(index) == 1:
        return 0, 0
    position = 0
    while position < len(index) - 2 and value > index[position + 1]:
        position += 1
    return position, position + 1


def interpolate(index, values, value):
    low, high = bracket(index, value)
    if low == high:
        return values[low]
    fraction = (value - index[low]) / (index[high] - index[low])
    return values[low] + fraction * (values[high] - values[low])


def model_arcs(library, cell_name):
    templates = {group["arguments"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if cell_name:
        cells = [cell for cell in cells if cell["arguments"][0] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"expected one cell {cell_name or ''} in the model, found {len(cells)}")
    arcs = {}
    pins = {}
    for group in cells[0]["groups"]:
        members = []
        if group["type"] == "pin":
            members = [(group["arguments"][0], group)]
        elif group["type"] == "bus":
            members = [(pin["arguments"][0], pin) for pin in group["groups"] if pin["type"] == "pin"]
            timing = [child for child in group["groups"] if child["type"] == "timing"]
            if timing:
                raise ValueError(f"bus {group['arguments'][0]} has timing of its own, which is not read")
        for name, pin in members:
            pins[name] = pin_capacitance(pin["attributes"])
            for timing in pin["groups"]:
                if timing["type"] != "timing":
                    continue
                attributes = timing["attributes"]
                tables = {child["type"]: Table(child, templates) for child in timing["groups"]}
                key = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"))
                arcs.setdefault(key, []).append({"early": "sdf_cond" in attributes, "tables": tables})
    return arcs, pins


def pin_capacitance(attributes):
    """A pin's own load by edge and side, as the timer counts it into the net's load."""
    loads = {}
    plain = float(attributes.get("capacitance", 0.0))
    for edge in ("rise", "fall"):
        value = float(attributes.get(f"{edge}_capacitance", plain))
        low, high = value, value
        if f"{edge}_capacitance_range" in attributes:
            low, high = (float(number) for number in attributes[f"{edge}_capacitance_range"][0])
        loads[(edge, "min")] = low
        loads[(edge, "max")] = high
    return loads


CHECK_TYPES = {("setup", "rise"): "setup_rising", ("setup", "fall"): "setup_falling",
               ("hold", "rise"): "hold_rising", ("hold", "fall"): "hold_falling",
               ("max", "rise"): "rising_edge", ("max", "fall"): "falling_edge",
               ("min", "rise"): "rising_edge", ("min", "fall"): "falling_edge"}


def model_value(arcs, pins, row):
    clock_edge, data_edge = row["edge"].split("/")
    timing_type = CHECK_TYPES[(row["check"], clock_edge)]
    key = (row["port"], row["clock"], timing_type)
    if key not in arcs:
        return None, key
    groups = arcs[key]
    if row["direction"] == "input":
        table_name = f"{data_edge}_constraint"
        point = {"related_pin_transition": float(row["clock_slew"]),
                 "constrained_pin_transition": float(row["data_slew"])}
        candidates = groups
    else:
        # The output pin's own capacitance stands for the partition's wire
        # behind it, and the timer adds it to the load outside
        table_name = f"cell_{data_edge}"
        load = float(row["load"]) + pins[row["port"]][(data_edge, row["check"])]
        point = {"input_net_transition": float(row["clock_slew"]), "total_output_net_capacitance": load}
        early = [group for group in groups if group["early"]]
        late = [group for group in groups if not group["early"]]
        candidates = (early or late) if row["check"] == "min" else (late or early)
    readings = [group["tables"][table_name].lookup(point) for group in candidates if table_name in group["tables"]]
    if not readings:
        return None, key
    pick = max if row["check"] in ("setup", "hold", "max") else min
    return pick(readings), key


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def move_arc(arguments):
    """Write a copy of a model with every value of one arc's table moved."""
    pin, related, timing_type, table, amount, source, target = arguments
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"models: no pin {pin} in {source}")
    position = start
    while True:
        position = text.find("timing()", position + 1)
        if position < 0 or text.find("pin(", start + 1, position) >= 0:
            raise SystemExit(f"models: no {timing_type} arc of {pin} to {related} in {source}")
        end = text.find("timing()", position + 1)
        group = text[position:end if end >= 0 else len(text)]
        if f'related_pin : "{related}";' in group and f"timing_type : {timing_type};" in group:
            break
    table_start = text.find(f"{table}(", position)
    values_start = text.find("values(", table_start)
    values_end = text.find(");", values_start)
    moved = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                   lambda match: f"{float(match.group(0)) + float(amount):.2f}", text[values_start + 7:values_end])
    with open(target, "w") as copy:
        copy.write(text[:values_start + 7] + moved + text[values_end:])
    return 0


def summarize(summary, reports):
    """One table of every report's worst differences, and the worst of each view and corner."""
    rows = []
    for report in reports:
        try:
            lines = open(report).read().splitlines()
        except OSError as error:
            print(f"models: FAIL, no report {report}: {error}")
            return 1
        name = lines[0].split(":")[0].lstrip("# ")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) == 10 and fields[0] != "group":
                rows.append(name.split() + fields[:6])
    with open(summary, "w") as table:
        table.write("view\tcorner\tgroup\tdirection\tcheck\tarcs\tworst_difference_ps\tport\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"{'view':<22} {'corner':<7} {'setup':>8} {'hold':>8} {'max':>8} {'min':>8}  (worst difference, ps)")
    for view_corner in dict.fromkeys((row[0], row[1]) for row in rows):
        worst = {}
        for row in rows:
            if (row[0], row[1]) == view_corner:
                difference = float(row[6])
                if row[4] not in worst or abs(difference) > abs(worst[row[4]]):
                    worst[row[4]] = difference
        cells = [f"{worst[check]:+8.2f}" if check in worst else f"{'-':>8}" for check in ("setup", "hold", "max", "min")]
        print(f"{view_corner[0]:<22} {view_corner[1]:<7} {' '.join(cells)}")
    print(f"models: worst difference of every port group in {summary}")
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--summary":
        return summarize(sys.argv[2], sys.argv[3:])
    if len(sys.argv) > 1 and sys.argv[1] == "--move":
        return move_arc(sys.argv[2:])
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("ports", help="the layout's port timing, as model_timing.tcl writes it")
    parser.add_argument("--name", required=True, help="view and corner, for the messages")
    parser.add_argument("--cell", default="")
    parser.add_argument("--tolerance", type=float, required=True, help="ps on every arc")
    parser.add_argument("--wire-share", type=float, required=True,
                        help="share of the port wire's own delay that an arc may differ by on top")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    name = arguments.name

    try:
        library = read_liberty(arguments.liberty)
        arcs, model_pins = model_arcs(library, arguments.cell)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"models {name}: FAIL, cannot read {arguments.liberty}: {error}")
        return 1
    rows = list(csv.DictReader(open(arguments.ports)))
    if not rows:
        print(f"models {name}: FAIL, no port timing in {arguments.ports}")
        return 1

    failures = []
    compared = []
    worst = {}
    used = set()
    for row in rows:
        arc = f"{row['port']} {row['check']} {row['edge']} to {row['clock']}"
        if row["value"] == "":
            failures.append(f"{arc} ends at {row['endpoint']} ({row['type']}), which has no register check to compare")
            continue
        try:
            value, key = model_value(arcs, model_pins, row)
            allowed = arguments.tolerance + arguments.wire_share * float(row["port_wire"])
            # The model's delay arcs carry no derate, since the top derates them
            measured = float(row["value"] if row["direction"] == "input" else row["nominal"])
        except (ValueError, KeyError) as error:
            failures.append(f"{arc}: {error}")
            continue
        if value is None:
            failures.append(f"{arc}: no {key[2]} arc in the model")
            continue
        used.add(key)
        difference = value - measured
        compared.append((row, value, measured, difference, allowed))
        group = (group_name(row["port"]), row["direction"], row["check"])
        if group not in worst or abs(difference) > abs(worst[group][3]):
            worst[group] = (row, value, measured, difference, allowed)
        if abs(difference) > allowed:
            failures.append(f"{arc}: model {value:.2f} ps, layout {measured:.2f} ps, off by {difference:+.2f} ps "
                            f"where {allowed:.2f} ps is allowed")

    # Arcs of the model that the layout's constraints do not time
    model_only = sorted(key for key in arcs
                        if key[2] in CHECK_TYPES.values() and key not in used)
    layout_ports = {row["port"] for row in rows}
    unused_pins = sorted(pin for pin in model_pins if pin not in layout_ports)

    with open(arguments.report, "w") as report:
        report.write(f"# {name}: {arguments.liberty} against {arguments.ports}\n")
        report.write(f"# allowed: {arguments.tolerance} ps and {arguments.wire_share} of the port wire's delay; "
                     "difference is model less layout\n\n")
        report.write("group\tdirection\tcheck\tarcs\tworst_difference_ps\tport\tedge\tmodel_ps\tlayout_ps\t"
                     "allowed_ps\n")
        counts = {}
        for row, *_ in compared:
            group = (group_name(row["port"]), row["direction"], row["check"])
            counts[group] = counts.get(group, 0) + 1
        for group in sorted(worst):
            row, value, measured, difference, allowed = worst[group]
            report.write(f"{group[0]}\t{group[1]}\t{group[2]}\t{counts[group]}\t{difference:+.2f}\t{row['port']}\t"
                         f"{row['edge']}\t{value:.2f}\t{measured:.2f}\t{allowed:.2f}\n")
        report.write("\n")
        for key in model_only:
            report.write(f"model only\t{key[0]}\t{key[1]}\t{key[2]}\n")
        for pin in unused_pins:
            report.write(f"pin without port timing\t{pin}\n")
        for failure in failures:
            report.write(f"FAIL\t{failure}\n")

    by_check = {}
    for row, value, measured, difference, allowed in compared:
        check = row["check"]
        if check not in by_check or abs(difference) > abs(by_check[check][0]):
            by_check[check] = (difference, row["port"])
    summary = ", ".join(f"{check} {by_check[check][0]:+.2f} ps at {by_check[check][1]}"
                        for check in ("setup", "hold", "max", "min") if check in by_check)
    print(f"models {name}: {len(compared)} arcs compared, worst {summary}")
    if model_only:
        print(f"models {name}: {len(model_only)} model arcs on paths that the constraints do not time "
              f"as register checks, first {' '.join(model_only[0])}")
    if failures:
        for failure in failures[:10]:
            print(f"models {name}: {failure}")
        print(f"models {name}: FAIL, {len(failures)} arc{'s' if len(failures) != 1 else ''} off by more than "
              f"allowed or not compared ({arguments.report})")
        return 1
    print(f"models {name}: PASS, every arc within {arguments.tolerance} ps and {arguments.wire_share} of its "
          f"port wire ({arguments.report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
