#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LIMIT_PERCENT = 0.05

# CELL KINDS
FLOP = re.compile(r"sg13g2_\w*df")
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
BUFFER_OUTPUTS = {"X", "Y"}
SRAM = re.compile(r"RM_IHPSG13_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|tie|antenna)")
LOGIC = re.compile(r"sg13g2_")
CLOCK_PINS = {"CLK", "A_CLK"}
CLOCK_BUFFER_NAME = re.compile(r"clkbuf_|sram_clock")

LEAF = "leaf clock buffers"
KINDS = ["flip-flops", "clock gates", LEAF, "other clock buffers and inverters", "other buffers and inverters",
         "other logic", "SRAM macros", "fill, decap, tie and antenna cells"]

# UNITS
# The first pattern that matches the whole instance name gives its unit.
UNITS = [
    ("lanes", r"g_lane\[\d+\]\."),
    ("LMS unit", r"u_lms\."),
    ("table wrappers", r"(g_table\[\d+\]|u_resid)\."),
    ("interpolator", r"u_interp\."),
    ("ring core", r"u_ring_core\."),
    ("ring node", r"u_ring_node\."),
    ("table arbiter", r"u_arbiter\."),
    ("waveform stages", r"wave_stage\d+\b"),
    ("input registers", r"(adc_word_r0|frame_r0|ref_sample_r0|ref_taken)\b"),
    ("reset synchronizers", r"u_\w+_reset\."),
    ("spare cells", r"spare_"),
    ("unnamed synthesis cells (_N_)", r"_\d+_$"),
]

# Cells that the layout tools add carry no unit name and are listed by prefix.
UNITS += [(f"added in layout, {prefix}*", pattern) for prefix, pattern in [
    ("rebuffer", r"rebuffer\d+$"),
    ("hold", r"hold\d+$"),
    ("fanout", r"fanout\d+$"),
    ("input", r"input\d+$"),
    ("output", r"output\d+$"),
    ("load_slew", r"load_slew\d+$"),
    ("max_cap", r"max_cap\d+$"),
    ("wire", r"wire\d+$"),
    ("split", r"split\d+$"),
    ("clkbuf", r"clkbuf_\w+$"),
    ("sram_clock", r"sram_clock\d+$"),
    ("scan_out_buffer", r"scan_out_buffer_\d+$"),
    ("scan_out_gate", r"scan_out_gate_\d+$"),
    ("ANTENNA", r"ANTENNA_\d+$"),
    ("DECAP", r"DECAP_\d+$"),
    ("FILLER", r"FILLER_\d+_\d+$"),
    ("TAP", r"TAP_\d+$"),
]]
UNIT_PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]


class Failure(Exception):
    pass


# INPUTS
def read_instances(path):
    instances = {}
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\r\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: the header reads '{' '.join(header)}', not '{' '.join(HEADER)}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path}:{number}: {len(fields)} columns instead of {len(HEADER)}")
            name, cell = fields[:2]
            values = []
            for column, text in zip(HEADER[2:], fields[2:]):
                try:
                    value = float(text)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value):
                    raise Failure(f"{path}:{number}: {column} '{text}' is not a number")
                values.append(value * 1e3)
            if name in instances:
                raise Failure(f"{path}:{number}: instance {name} is listed twice")
            instances[name] = {"cell": cell, "switching": values[1], "total": values[3]}
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_power(path):
    with open(path, encoding="utf-8") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: cannot read the JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    power = figures.get("power_mw") if isinstance(figures, dict) else None
    if isinstance(power, bool) or not isinstance(power, (int, float)) or not math.isfinite(power):
        raise Failure(f"{path}: the figures hold no power_mw")
    return float(power)


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_clock_nets(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text[start.end():], re.M) if start else None
    if not end:
        raise Failure(f"{path}: no NETS section")

    nets = {}
    for statement in text[start.end():start.end() + end.start()].split(";"):
        if not re.search(r"\+\s*USE\s+CLOCK\b", statement):
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = re.match(r"\s*-\s+(\S+)", head)
        if not name:
            raise Failure(f"{path}: cannot read the clock net '{statement.strip()[:60]}'")
        nets[unescape(name.group(1))] = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(head)
                                         if instance != "PIN"]
    if not nets:
        raise Failure(f"{path}: no net carries + USE CLOCK")
    return nets


# CLOCK TREE
def clock_tree(instances, nets, tsv_path, def_path):
    buffers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance not in instances:
                raise Failure(f"{def_path}: clock net {net} names instance {instance}, which {tsv_path} lacks")
            if pin in BUFFER_OUTPUTS and BUFFER.match(instances[instance]["cell"]):
                buffers[instance] = net

    named = {name for name in instances if CLOCK_BUFFER_NAME.match(name)}
    unnamed = sorted(set(buffers) - named)
    idle = sorted(named - set(buffers))
    if unnamed or idle:
        problems = []
        if unnamed:
            problems.append(f"without a clkbuf_ or sram_clock name, {len(unnamed)} drive a clock net "
                            f"(such as {', '.join(unnamed[:3])})")
        if idle:
            problems.append(f"with such a name, {len(idle)} drive no clock net (such as {', '.join(idle[:3])})")
        raise Failure(f"{def_path}: the clock nets and the instance names disagree: {'; '.join(problems)}")

    # Clock pins are counted on flip-flops, clock gates and SRAMs only, not on
    # the next level of buffers.
    def clock_pin(instance, pin):
        cell = instances[instance]["cell"]
        return pin in CLOCK_PINS and (FLOP.match(cell) or cell in CLOCK_GATES or SRAM.match(cell))

    pins = {buffer: sum(1 for instance, pin in nets[net] if clock_pin(instance, pin))
            for buffer, net in buffers.items()}
    return set(buffers), {buffer: driven for buffer, driven in pins.items() if driven}


def kind_of(name, cell, buffers, leaves):
    if FLOP.match(cell):
        return "flip-flops"
    if cell in CLOCK_GATES:
        return "clock gates"
    if name in leaves:
        return LEAF
    if name in buffers:
        return "other clock buffers and inverters"
    if BUFFER.match(cell):
        return "other buffers and inverters"
    if SRAM.match(cell):
        return "SRAM macros"
    if PHYSICAL.match(cell):
        return "fill, decap, tie and antenna cells"
    if LOGIC.match(cell):
        return "other logic"
    raise Failure(f"instance {name}: cell {cell} is of no known kind")


def unit_of(name, cell):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    raise Failure(f"instance {name} ({cell}) belongs to no unit")


def group_of(name):
    if name.startswith("spare_"):
        return "spare_* flip-flops"
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_.*$", "", name))


# BREAKDOWN
def breakdown(tsv_path, report_path, def_path):
    instances = read_instances(tsv_path)
    power = read_power(report_path)
    buffers, leaves = clock_tree(instances, read_clock_nets(def_path), tsv_path, def_path)

    kinds = {kind: [0, 0.0] for kind in KINDS}
    units = {unit: [0, 0, 0.0, 0.0, 0.0] for unit, _ in UNITS}
    groups = defaultdict(lambda: [0, 0.0])
    for name, instance in instances.items():
        cell = instance["cell"]
        kind = kinds[kind_of(name, cell, buffers, leaves)]
        kind[0] += 1
        kind[1] += instance["total"]

        unit = units[unit_of(name, cell)]
        unit[0] += 1
        unit[3] += instance["total"]
        if FLOP.match(cell):
            unit[1] += 1
            unit[2] += instance["total"]
            unit[4] += instance["switching"]
            group = groups[group_of(name)]
            group[0] += 1
            group[1] += instance["total"]

    for table, rows, column in (("cell kind", kinds, 1), ("unit", units, 3)):
        total = sum(row[column] for row in rows.values())
        percent = (total - power) / power * 100 if power else math.inf
        if not abs(percent) <= LIMIT_PERCENT:
            raise Failure(f"{tsv_path}: the rows by {table} sum to {total:.4f} mW, but {report_path} gives "
                          f"power_mw {power:.4f} mW, a difference of {percent:+.3f} %, over the "
                          f"{LIMIT_PERCENT} % limit")

    clock = kinds[LEAF][1] + kinds["other clock buffers and inverters"][1]
    leaf_pins = sum(leaves.values())
    tree = {
        "clock buffers and inverters": len(buffers),
        "their power (mW)": clock,
        "leaf clock buffers": len(leaves),
        "leaf buffer power (mW)": kinds[LEAF][1],
        "clock pins driven by leaf buffers": leaf_pins,
        "clock pins per leaf buffer": leaf_pins / len(leaves) if leaves else 0.0,
    }
    return {"instances": len(instances), "power": power, "total": sum(row[1] for row in kinds.values()),
            "kinds": kinds, "tree": tree, "units": units, "groups": dict(groups)}


# TABLES
def count(value):
    return f"{value:,}"


def fixed(digits):
    def text(value):
        result = f"{value:.{digits}f}"
        return result[1:] if result.startswith("-") and not float(result) else result
    return text


milliwatts = fixed(3)


def signed(format_value):
    def difference(value):
        text = format_value(value)
        return text if text.startswith("-") else f"+{text}"
    return difference


TREE_FORMATS = {
    "clock buffers and inverters": count,
    "their power (mW)": milliwatts,
    "leaf clock buffers": count,
    "leaf buffer power (mW)": milliwatts,
    "clock pins driven by leaf buffers": count,
    "clock pins per leaf buffer": fixed(2),
}


def print_lines(title, lines):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for line in lines:
        print(f"   * - {line[0]}")
        for field in line[1:]:
            print(f"     - {field}".rstrip())
    print()


# Each row is a name and the measured and reference values, either of which may be None.
def print_table(title, label, columns, rows, reference):
    header = [label]
    for heading, _ in columns:
        header += [heading, f"{heading}, reference", f"{heading}, difference"] if reference else [heading]
    lines = [header]
    for name, measured, referred in rows:
        line = [name]
        for position, (_, format_value) in enumerate(columns):
            value = measured[position] if measured else None
            line.append("" if value is None else format_value(value))
            if reference:
                other = referred[position] if referred else None
                line.append("" if other is None else format_value(other))
                both = value is not None and other is not None
                line.append(signed(format_value)(value - other) if both else "")
        lines.append(line)
    print_lines(title, lines)


def print_tree(measured, reference):
    lines = [["figure", "value"] + (["reference", "difference"] if reference else [])]
    for name, value in measured.items():
        format_value = TREE_FORMATS[name]
        line = [name, format_value(value)]
        if reference:
            line += [format_value(reference[name]), signed(format_value)(value - reference[name])]
        lines.append(line)
    print_lines("Clock tree", lines)


def mean_microwatts(row):
    return row[1] * 1e3 / row[0] if row[0] else None


def report(paths, measured, reference):
    runs = [measured, reference] if reference else [measured]
    sys.stdout.reconfigure(encoding="utf-8")
    sources = f"{', '.join(paths[:2])} and {paths[2]}"
    if reference:
        sources += f", beside {', '.join(paths[3:5])} and {paths[5]}"
    print(f".. Generated by scripts/power_breakdown.py from {sources}.")
    print()
    for name, run in zip(("Measured", "Reference"), runs):
        percent = round((run["total"] - run["power"]) / run["power"] * 100, 4) + 0.0
        print(f"{name}: {run['instances']:,} instances sum to {run['total']:.3f} mW against power_mw "
              f"{run['power']:.3f} mW ({percent:+.4f} %).")
        print()

    def rows(key, names, pick=lambda row: row):
        table = []
        for name in names:
            values = [pick(run[key].get(name)) for run in runs]
            table.append((name, values[0], values[1] if reference else None))
        return table

    def total(key, width):
        sums = [[sum(row[column] for row in run[key].values()) for column in range(width)] for run in runs]
        return [("total", sums[0], sums[1] if reference else None)]

    print_table("Power by cell kind", "cell kind", [("cells", count), ("mW", milliwatts)],
                rows("kinds", KINDS) + total("kinds", 2), reference)

    print_tree(measured["tree"], reference["tree"] if reference else None)

    unit_names = [unit for unit, _ in UNITS if any(run["units"][unit][0] for run in runs)]
    unit_columns = [("cells", count), ("flip-flops", count), ("flip-flop mW", milliwatts),
                    ("all cells mW", milliwatts), ("flip-flop switching mW", milliwatts)]
    print_table("Power by unit", "unit", unit_columns, rows("units", unit_names) + total("units", 5), reference)

    def group_power(name):
        return [-run["groups"].get(name, [0, 0.0])[1] for run in runs]

    names = sorted(set().union(*[run["groups"] for run in runs]), key=lambda name: (group_power(name), name))
    print_table("Power by register group", "register group",
                [("flip-flops", count), ("mW", milliwatts), ("µW per flip-flop", fixed(1))],
                rows("groups", names, lambda row: [row[0], row[1], mean_microwatts(row)] if row else None),
                reference)


def main():
    parser = argparse.ArgumentParser(
        description="Power of a sign-off run by cell kind, unit and register group, as reStructuredText tables.")
    parser.add_argument("instances", help="power/instances.tsv of the sign-off run")
    parser.add_argument("report", help="report.json of the same run")
    parser.add_argument("def_file", metavar="def", help="final DEF of the layout, for its clock nets")
    parser.add_argument("--reference", nargs=3, metavar=("TSV", "REPORT_JSON", "DEF"),
                        help="another run's three files, printed beside the measured figures")
    arguments = parser.parse_args()

    paths = [arguments.instances, arguments.report, arguments.def_file]
    measured = breakdown(*paths)
    reference = breakdown(*arguments.reference) if arguments.reference else None
    report(paths + (arguments.reference or []), measured, reference)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
