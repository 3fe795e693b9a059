import argparse
import csv
import hashlib
import os
import re
import sys
import textwrap

CORNERS = ("slow", "fast")
PARTITIONS = ("u_branch0", "u_branch1", "u_branch2", "u_branch3")
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
FIGURES = ("input-max", "input-min", "output-max", "output-min")
LEVELS = ("eq_branch", "redonda_eq")
TABLES = ("port_budgets.rst", "clock_arrival.rst")


class TableError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise TableError(f"missing file {path}")
    return open(path).read()


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin.split("/", 1)[1])


# DATABASES
# Each table names the DEF of both levels by its SHA-256, so that a hand-off
# set gathered from another layout fails against it.
def databases(build):
    names = []
    for level in LEVELS:
        path = f"{build}/{level}/final.def"
        if not os.path.isfile(path):
            raise TableError(f"missing file {path}")
        with open(path, "rb") as data:
            names.append(f"{level} {hashlib.sha256(data.read()).hexdigest()[:16]}")
    return ".. Layout: " + ", ".join(names) + " (SHA-256 of final.def)."


def verify(tables, build):
    expected = databases(build)
    for name in TABLES:
        lines = [line for line in read_text(f"{tables}/{name}").splitlines() if line.startswith(".. Layout: ")]
        if len(lines) != 1:
            raise TableError(f"{tables}/{name} names no layout")
        if lines[0] != expected:
            raise TableError(f"{tables}/{name} was written from another layout: {lines[0][3:]} "
                             f"against {expected[3:]}")
        print(f"{tables}/{name}: {expected[3:]}")


# PLACEMENTS FROM THE BLOCK'S DEF
def placements(def_path):
    found = {}
    for match in re.finditer(r"^\s*- (u_branch\d) eq_branch \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)",
                             read_text(def_path), re.M):
        found[match.group(1)] = (int(match.group(2)), int(match.group(3)), ORIENTATIONS[match.group(4)])
    if sorted(found) != list(PARTITIONS):
        raise TableError(f"{def_path} places {sorted(found)}, expected {list(PARTITIONS)}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", read_text(def_path), re.M)
    if not units:
        raise TableError(f"{def_path} gives no distance unit")
    scale = int(units.group(1))
    return {name: (x / scale, y / scale, orientation) for name, (x, y, orientation) in found.items()}


# PORT BUDGETS, FROM make check-port-budgets
def port_budgets(checks):
    budget = None
    worst = {}
    over = []
    notes = []
    for corner in CORNERS:
        log = read_text(f"{checks}/port_budgets_func_{corner}.log")
        match = re.search(r"^port budgets: outside of the partition, input (\S+) to (\S+) ns, output (\S+) to (\S+) ns",
                          log, re.M)
        if not match:
            raise TableError(f"port_budgets_func_{corner}.log gives no budget")
        values = dict(zip(("input-min", "input-max", "output-min", "output-max"), map(float, match.groups())))
        if budget not in (None, values):
            raise TableError("the budgets differ between the corners")
        budget = values

        report = read_text(f"{checks}/port_budgets_{corner}.rpt")
        current = None
        for line in report.splitlines():
            summary = re.match(r"^(u_branch\d)\s+(\w+)\s+(\d+) pins\s+input max\s+(\S+) min\s+(\S+)\s+output max\s+(\S+) min\s+(\S+) ns$", line)
            where = re.match(r"^\s+worst (\S+) at (\S+)$", line)
            failure = re.match(r"^over budget: (\S+) (\S+) (\S+) ns against (\S+) ns$", line)
            if summary:
                current = summary.group(1)
                if summary.group(2) != corner:
                    raise TableError(f"port_budgets_{corner}.rpt holds a line of the {summary.group(2)} corner")
                for key, value in zip(FIGURES, summary.groups()[3:]):
                    worst[(current, corner, key)] = [float(value), None]
                worst[(current, corner, "pins")] = int(summary.group(3))
            elif where and current:
                worst[(current, corner, where.group(1))][1] = where.group(2)
            elif failure:
                over.append((corner, failure.group(1), failure.group(2), float(failure.group(3))))
            elif re.match(r"^u_branch\d: ", line):
                notes.append((corner, line))
            else:
                raise TableError(f"port_budgets_{corner}.rpt: cannot read '{line}'")
    for partition in PARTITIONS:
        for corner in CORNERS:
            for key in FIGURES:
                if (partition, corner, key) not in worst or worst[(partition, corner, key)][1] is None:
                    raise TableError(f"no worst {key} for {partition} at {corner}")
    return budget, worst, over, notes


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def budget_table(checks, def_path, runs, generator, layout):
    budget, worst, over, notes = port_budgets(checks)
    places = placements(def_path)
    lines = [f".. Generated by {generator} (make handoff-tables) from the outputs of",
             f".. make check-port-budgets ({checks}/port_budgets_*) and the block's DEF,",
             f".. runs {runs}. Do not edit.", layout, ""]
    lines += textwrap.wrap(
        f"Every data port group of ``eq_branch`` has the same budget outside the partition, counted from "
        f"the mean clock arrival at its flops: input {budget['input-max']:.3f} ns max and "
        f"{budget['input-min']:.3f} ns min, output {budget['output-max']:.3f} ns max and "
        f"{budget['output-min']:.3f} ns min. The figures below are the top's part of each boundary "
        f"path in flat extracted timing (runs {runs}), the worst in each placement and corner, with the "
        "port group where it falls. A max figure must not exceed its budget and a min figure must not "
        "fall below it.", 79)
    lines.append("")
    rows = []
    for partition in PARTITIONS:
        x, y, orientation = places[partition]
        for corner in CORNERS:
            row = [f"``{partition}``", orientation, corner]
            for key in FIGURES:
                value, pin = worst[(partition, corner, key)]
                limit = budget[key]
                is_over = value > limit if key.endswith("max") else value < limit
                row.append(f"{value:.3f} ``{group_of(pin)}``{' (over)' if is_over else ''}")
            rows.append(row)
    header = ["partition", "placed", "corner"] + [f"{key.replace('-', ' ')} ({budget[key]:.3f})" for key in FIGURES]
    lines += rst_table(header, rows)
    lines.append("")

    if over:
        lines.append("Figures over budget, by port group:")
        lines.append("")
        grouped = {}
        for corner, pin, key, value in over:
            entry = grouped.setdefault((group_of(pin), key, corner), [])
            entry.append((value, pin.split("/")[0]))
        rows = []
        for (group, key, corner), entries in sorted(grouped.items()):
            value = max(entries)[0] if key.endswith("max") else min(entries)[0]
            rows.append([f"``{group}``", key.replace("-", " "), corner, len(entries), f"{value:.3f}",
                         ", ".join(sorted({partition for _, partition in entries}))])
        lines += rst_table(["port group", "figure", "corner", "figures", "worst (ns)", "placements"], rows)
        lines.append("")
    else:
        lines += ["No figure is over budget.", ""]

    unused = {}
    for corner, line in notes:
        if "drive nothing" in line:
            partition, text = line.split(": ", 1)
            unused.setdefault(text, set()).add(partition)
    for text, partitions in sorted(unused.items()):
        lines += textwrap.wrap(f"In {', '.join(sorted(partitions))}, {text}. They carry no figure.", 79)
        lines.append("")
    return lines


# CLOCK ARRIVAL, FROM make check-clock-arrival AND make check-clock-tree
def clock_table(checks, runs, generator, layout):
    arrivals = {}
    for corner in CORNERS:
        path = f"{checks}/clock_arrival_{corner}.csv"
        read_text(path)
        rows = list(csv.DictReader(open(path)))
        if len(rows) != 16:
            raise TableError(f"{path} holds {len(rows)} pins, expected 16")
        for row in rows:
            arrivals[(row["pin"], corner)] = (row["cell"], float(row["early_ns"]), float(row["late_ns"]), float(row["mean_ns"]))
    trees = {}
    for corner in CORNERS:
        report = read_text(f"{checks}/clock_tree_{corner}.rpt")
        match = re.search(r"^clock tree (\w+): (\d+) sinks, insertion (\S+) to (\S+) ns .*skew (\S+) ns", report, re.M)
        if not match or match.group(1) != corner:
            raise TableError(f"clock_tree_{corner}.rpt gives no insertion range")
        trees[corner] = (int(match.group(2)), float(match.group(3)), float(match.group(4)), float(match.group(5)))

    lines = [f".. Generated by {generator} (make handoff-tables) from the outputs of",
             f".. make check-clock-arrival and make check-clock-tree ({checks}/clock_arrival_*.csv,",
             f".. clock_tree_*.rpt), runs {runs}. Do not edit.", layout, ""]
    lines += textwrap.wrap(
        f"Clock arrival in flat extracted timing (runs {runs}), in ns from the clock edge at the block's "
        "``clk`` pin, early and late with the 5% derates. A partition's ``clk`` pin is timed at the first "
        "cell input behind it.", 79)
    lines.append("")
    pins = sorted({pin for pin, corner in arrivals})
    rows = []
    for pin in pins:
        cell = arrivals[(pin, CORNERS[0])][0]
        row = [f"``{pin}``", "partition clk" if cell == "partition" else cell.replace("RM_IHPSG13_1P_", "SRAM ").replace("_c2_bm_bist", "")]
        for corner in CORNERS:
            _, early, late, mean = arrivals[(pin, corner)]
            row.append(f"{early:.3f} to {late:.3f}")
        rows.append(row)
    lines += rst_table(["pin", "kind"] + [f"{corner}" for corner in CORNERS], rows)
    lines.append("")
    rows = []
    for corner in CORNERS:
        sinks, low, high, skew = trees[corner]
        rows.append([corner, sinks, f"{low:.3f}", f"{high:.3f}", f"{skew:.3f}"])
    lines += textwrap.wrap("Insertion range over every flop and SRAM clock pin of both levels, each pin taken "
                           "midway between its early and late arrival, and the skew across them:", 79)
    lines.append("")
    lines += rst_table(["corner", "clock pins", "earliest (ns)", "latest (ns)", "skew (ns)"], rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", default="build/checks")
    parser.add_argument("--def", dest="def_path", default="build/redonda_eq/final.def")
    parser.add_argument("--runs", help="the runs that made the figures, as they should be named")
    parser.add_argument("--out", default="doc/tables")
    parser.add_argument("--build", default="build")
    parser.add_argument("--verify", action="store_true",
                        help="only check that the tables in --out name the layout in --build")
    options = parser.parse_args()
    generator = "checks/handoff_tables.py"
    try:
        if options.verify:
            verify(options.out, options.build)
            return 0
        if not options.runs:
            raise TableError("name the runs that made the figures (--runs)")
        layout = databases(options.build)
        budgets = budget_table(options.checks, options.def_path, options.runs, generator, layout)
        clocks = clock_table(options.checks, options.runs, generator, layout)
    except (TableError, KeyError, ValueError) as error:
        print(f"FAIL hand-off tables: {error}")
        return 1
    os.makedirs(options.out, exist_ok=True)
    for name, lines in (("port_budgets.rst", budgets), ("clock_arrival.rst", clocks)):
        with open(f"{options.out}/{name}", "w") as table:
            table.write("\n".join(lines) + "\n")
        print(f"wrote {options.out}/{name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
