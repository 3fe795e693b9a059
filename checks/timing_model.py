import argparse
import bisect
import csv
import hashlib
import json
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[^\s{}();:,"]+|[{}();:,]')


class ModelError(Exception):
    pass


# LIBERTY
# Groups become (kind, arguments, attributes, children). Only what the timing
# model writer emits is read: simple and complex attributes and nested groups.
def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        if tokens[position] != "(":
            raise ModelError(f"{path}: expected '(' at token {position}, found {tokens[position]}")
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, args):
        nonlocal position
        attributes = {}
        children = []
        while True:
            if position >= len(tokens):
                raise ModelError(f"{path}: group {kind} {args} is not closed")
            word = tokens[position]
            position += 1
            if word == "}":
                return (kind, args, attributes, children)
            if tokens[position] == ":":
                position += 1
                attributes[word] = tokens[position].strip('"')
                position += 1
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                args_here = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, args_here))
                else:
                    attributes[word] = args_here
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ModelError(f"{path}: unexpected token {tokens[position]} after {word}")

    if len(tokens) < 4 or tokens[0] != "library":
        raise ModelError(f"{path} is not a Liberty library")
    position = 1
    library_args = arguments()
    position += 1
    return group("library", library_args)


def numbers(values):
    return [float(word) for value in values for word in value.split(",") if word.strip()]


def table_at(table, load):
    # Linear in the load, held at the table's ends.
    attributes = table[2]
    values = numbers(attributes["values"])
    if "index_1" not in attributes:
        if len(values) != 1:
            raise ModelError(f"scalar table with {len(values)} values")
        return values[0]
    index = numbers(attributes["index_1"])
    if len(index) != len(values):
        raise ModelError("a table's index and values differ in length")
    if load <= index[0]:
        return values[0]
    if load >= index[-1]:
        return values[-1]
    upper = bisect.bisect_left(index, load)
    share = (load - index[upper - 1]) / (index[upper] - index[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def model_figures(path, cell_name, load):
    library = parse_liberty(path)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [cell_name]]
    if len(cells) != 1:
        raise ModelError(f"{path} holds no cell {cell_name}")
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(item for item in child[3] if item[0] == "pin")
    figures = {}
    for pin in pins:
        name = pin[1][0]
        for timing in (item for item in pin[3] if item[0] == "timing"):
            kind = timing[2].get("timing_type")
            tables = {item[0]: item for item in timing[3]}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                # The design clocks on the rising edge only.
                figures[("insertion", kind[:3])] = table_at(tables["cell_rise"], load)
            elif kind in ("setup_rising", "hold_rising"):
                value = max(table_at(tables[side], load) for side in ("rise_constraint", "fall_constraint") if side in tables)
                figures[(kind.split("_")[0], name)] = value
            elif kind == "rising_edge":
                figures[("output", name)] = max(table_at(tables[side], load) for side in ("cell_rise", "cell_fall"))
            else:
                raise ModelError(f"{path}: pin {name} has an unexpected arc {kind}")
    if ("insertion", "min") not in figures or ("insertion", "max") not in figures:
        raise ModelError(f"{path}: clk carries no clock tree path, so the model has no insertion delay")
    return figures


# FLAT FIGURES
# From checks/timing_model.tcl: insertion at the registers, and arrival and
# slack at each port, in ns.
def flat_figures(path):
    figures = {}
    settings = {}
    try:
        rows = list(csv.reader(open(path)))
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error}")
    if not rows or rows[0] != ["kind", "name", "arrival_ns", "slack_ns"]:
        raise ModelError(f"{path} has no header")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 4:
            raise ModelError(f"{path}:{number}: cannot read {row}")
        kind, name, arrival, slack = row
        if kind in ("period", "load", "sinks", "clock_driver"):
            settings[kind] = float(name)
        elif kind == "insertion":
            figures[("insertion", name)] = float(arrival)
        elif kind.startswith("untimed_") or kind == "constant":
            settings.setdefault("left out", []).append(f"{name} ({kind.replace('_', ' ')})")
        elif kind in ("input_max", "input_min", "output_max", "output_min"):
            figures[(kind, name)] = (float(arrival), float(slack))
        else:
            raise ModelError(f"{path}:{number}: unknown kind {kind}")
    for key in ("period", "load", "sinks", "clock_driver"):
        if key not in settings:
            raise ModelError(f"{path} gives no {key}")
    return figures, settings


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--cell", default="redonda_eq")
    parser.add_argument("--groups", default="*", help="comma-separated port groups to compare, or *")
    parser.add_argument("--database", help="the database that the model was written from")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run whose netlist and parasitics were timed flat")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        if options.database:
            digest = hashlib.sha256()
            with open(options.database, "rb") as database:
                for block in iter(lambda: database.read(1 << 24), b""):
                    digest.update(block)
            timed = json.load(open(options.signoff_report))["inputs"].get(options.database)
            if timed != digest.hexdigest():
                raise ModelError(f"the sign-off run in {options.signoff_report} did not time this {options.database}, "
                                 "so the flat figures are not of the model's database")
        flat, settings = flat_figures(options.flat)
        model = model_figures(options.liberty, options.cell, settings["load"])
    except (ModelError, KeyError, ValueError, IndexError, OSError, TypeError) as error:
        print(f"FAIL timing model: {error}")
        return 1
    period = settings["period"]
    chosen = None if options.groups == "*" else set(options.groups.split(","))

    # FLAT AGAINST MODEL
    #   setup: period less the required time at the pin, as the model's
    #          setup_rising counts from the next edge at clk
    #   hold:  required time at the pin
    #   output: latest arrival at the pin, at the SDC's load
    compared = {}
    unmodelled = []
    for (kind, name), value in flat.items():
        if kind == "insertion":
            compared[("insertion", name)] = (value, model[("insertion", name)], name)
            continue
        group = group_of(name)
        if chosen is not None and group not in chosen:
            continue
        arrival, slack = value
        if kind == "input_max":
            figure, key = period - (arrival + slack), ("setup", name)
        elif kind == "input_min":
            figure, key = arrival - slack, ("hold", name)
        elif kind == "output_max":
            figure, key = arrival, ("output", name)
        else:
            continue
        if key not in model:
            unmodelled.append(f"{key[0]} at {name}")
            continue
        label = (key[0], group)
        worst = compared.get(label)
        if worst is None or figure > worst[0]:
            compared[label] = (figure, model[key], name)
    if chosen is not None:
        missing = chosen - {group for kind, group in compared if kind != "insertion"}
        if missing:
            print(f"FAIL timing model: no flat figure for the groups {', '.join(sorted(missing))}")
            return 1

    # The model keeps a single clock-to-output table, so the earliest output
    # is shown beside it and not judged.
    earliest = {}
    for (kind, name), (arrival, slack) in ((key, value) for key, value in flat.items() if key[0] == "output_min"):
        group = group_of(name)
        if (chosen is None or group in chosen) and (group not in earliest or arrival < earliest[group][0]):
            earliest[group] = (arrival, name)

    lines = [f"timing model {options.liberty} against {options.flat}",
             f"period {period:.3f} ns, output load {settings['load']:.4f} pF, {int(settings['sinks'])} register clock pins",
             f"arrival at clk behind the SDC's driving cell {settings['clock_driver']:.3f} ns",
             "left out of flat timing: " + (", ".join(settings.get("left out", [])) or "nothing"),
             f"{'figure':<8} {'group':<12} {'flat':>8} {'model':>8} {'diff':>8} {'limit':>7}  at"]
    failures = 0
    for (kind, group), (figure, modelled, name) in sorted(compared.items()):
        limit = max(0.02 * abs(figure), 0.020)
        difference = modelled - figure
        over = abs(difference) > limit
        failures += over
        lines.append(f"{kind:<8} {group:<12} {figure:8.3f} {modelled:8.3f} {difference:+8.3f} {limit:7.3f}  "
                     f"{name if kind != 'insertion' else 'clk'}{'  OVER' if over else ''}")
    for group, (arrival, name) in sorted(earliest.items()):
        if ("output", name) not in model:
            unmodelled.append(f"output at {name}")
            continue
        modelled = model[("output", name)]
        lines.append(f"{'earliest':<8} {group:<12} {arrival:8.3f} {modelled:8.3f} {modelled - arrival:+8.3f} {'-':>7}  "
                     f"{name}, not judged: the model has one clock-to-output table")
    if unmodelled:
        lines.append(f"{len(unmodelled)} flat figures have no arc in the model, first {unmodelled[0]}")
        failures += len(unmodelled)
    with open(options.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"FAIL timing model: {failures} figures depart by more than 2% or 20 ps, in {options.out}")
        return 1
    print(f"PASS timing model: {len(compared)} figures within 2% or 20 ps, in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
