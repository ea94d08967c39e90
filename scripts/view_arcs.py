#!/usr/bin/env python3
"""Compares one output and one input arc of a hand-off Liberty view with sign-off's timing of the same layout."""

import bisect
import re
import sys


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = {}
        for key in ("index_1", "index_2"):
            found = re.search(key + r'\("([^"]*)"\)', match.group(2))
            if found:
                indices[key] = [float(value) for value in found.group(1).split(",")]
        templates[match.group(1)] = indices
    return templates


def pin_text(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in the view")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position]
    sys.exit(f"pin {pin} is cut short in the view")


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = max(1, min(len(points) - 1, bisect.bisect_left(points, x)))
    x0, x1 = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - x0) / (x1 - x0)


# The worst of an arc's tables at the smallest transitions, and for a delay at the given load beyond the pin's own.
def arc(text, templates, pin, timing_type, table, load=None):
    block = pin_text(text, pin)
    own = float(re.search(r"capacitance\s*:\s*([\d.]+);", block).group(1))
    worst = None
    for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", block, re.S):
        body = timing.group(1)
        if re.search(r"timing_type\s*:\s*(\w+)", body).group(1) != timing_type:
            continue
        found = re.search(table + r'\((\w+)\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?(?:index_2\("([^"]*)"\);\s*)?'
                          r'values\((.*?)\);', body, re.S)
        if not found:
            continue
        indices = templates[found.group(1)]
        first = [float(v) for v in found.group(2).split(",")] if found.group(2) else indices.get("index_1")
        second = [float(v) for v in found.group(3).split(",")] if found.group(3) else indices.get("index_2")
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', found.group(4))]
        # A table with one index is in load alone.
        loads = second if second else first
        value = interpolate(loads, rows[0], own + load) if load is not None else rows[0][0]
        worst = value if worst is None else max(worst, value)
    if worst is None:
        sys.exit(f"no {timing_type} {table} arc on {pin}")
    return worst


def signoff_rows(path):
    slack = {}
    reference = None
    inputs = set()
    budgets = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and fields[2] == "input":
                inputs.add(fields[1])
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
                budgets[fields[-1].removeprefix("ports:")] = float(fields[2])
            elif fields[0] == "reference" and fields[1] == "clk":
                reference = float(fields[3])
            elif fields[0] == "slack" and len(fields) == 7:
                key = (fields[1], fields[2], fields[5] if fields[2].startswith("output") else fields[6])
                slack[key] = min(float(fields[4]), slack.get(key, float("inf")))
    if reference is None:
        sys.exit(f"{path}: no reference pin row for clk")
    return slack, reference, inputs, budgets


# The clk-domain input with the least setup slack that sign-off lists as a path's start, and that has a hold row.
def worst_input(slow, fast, inputs):
    candidates = [(value, port) for (side, check, port), value in slow.items()
                  if side == "max" and check == "setup" and port in inputs and ("min", "hold", port) in fast
                  and not port.startswith(("rst_n", "ring_", "scan_", "test_"))]
    if not candidates:
        sys.exit("sign-off's tables list no input with both a setup and a hold path")
    return min(candidates)[1]


def main():
    if len(sys.argv) != 9:
        sys.exit("usage: view_arcs.py SLOW_LIB FAST_LIB SLOW_STA_TSV FAST_STA_TSV OUTPUT INPUT|worst PERIOD MARGINS\n"
                 "       MARGINS is load_pf,setup_uncertainty,hold_uncertainty")
    slow_lib, fast_lib, slow_tsv, fast_tsv, output, input_port, period = sys.argv[1:8]
    period = float(period)
    load, setup_margin, hold_margin = (float(v) for v in sys.argv[8].split(","))
    slow_text, fast_text = open(slow_lib).read(), open(fast_lib).read()
    slow_templates, fast_templates = read_templates(slow_text), read_templates(fast_text)
    slow, slow_reference, inputs, budgets = signoff_rows(slow_tsv)
    fast, fast_reference, _, _ = signoff_rows(fast_tsv)
    if input_port == "worst":
        input_port = worst_input(slow, fast, inputs)
    if output not in budgets or input_port not in budgets:
        sys.exit("sign-off's constraints give no budget for the output or the input")
    output_max, input_max = budgets[output], budgets[input_port]

    # Sign-off's figures as the view states them, from the clk pin's edge and without the clock uncertainty: the
    # output's arrival, the input's setup (how long before the next edge it must arrive) and its hold.
    output_slack = slow.get(("max", "output setup", output))
    input_slack = slow.get(("max", "setup", input_port))
    hold_slack = fast.get(("min", "hold", input_port))
    if output_slack is None or input_slack is None or hold_slack is None:
        sys.exit("sign-off's tables lack a slack of the output or the input")
    output_arrival = period + slow_reference - setup_margin - output_max - output_slack
    input_setup = period - (slow_reference + input_max + input_slack) - setup_margin
    input_hold = fast_reference - hold_slack - hold_margin

    rows = [
        (f"{output} clock to output, slow", arc(slow_text, slow_templates, output, "rising_edge", "cell_rise", load),
         output_arrival, "arrival at the port with the SDC's load"),
        (f"{input_port} setup, slow", arc(slow_text, slow_templates, input_port, "setup_rising", "rise_constraint"),
         input_setup, "setup before the clk edge"),
        (f"{input_port} hold, fast", arc(fast_text, fast_templates, input_port, "hold_rising", "rise_constraint"),
         input_hold, "hold after the clk edge"),
    ]
    print(f"{'arc':34} {'view':>8} {'sign-off':>9}  sign-off figure")
    for name, view, signoff, meaning in rows:
        print(f"{name:34} {view:8.3f} {signoff:9.3f}  {meaning}")


if __name__ == "__main__":
    main()
