#!/usr/bin/env python3
"""Sorts the setup endpoints of a sign-off timing run by unit and class."""

import re
import sys

UNITS = [
    (r"^g_lane\[([0-3])\]\.", "lane"),
    (r"^u_interp\.", "interpolator"),
    (r"^u_lms\.", "LMS"),
    (r"^u_arbiter\.", "table arbiter"),
    (r"^g_table\[([0-3])\]\.u_coef\.", "coefficient table"),
    (r"^g_table\[([0-3])\]\.u_resid\.", "residual table"),
    (r"^u_resid\.", "residual table of every phase"),
    (r"^u_ring_core\.", "ring core"),
    (r"^u_ring_node\.", "ring node"),
    (r"^wave_stage", "waveform bus"),
    (r"^u_[a-z_]*reset", "reset distribution"),
]

INTERFACES = [
    (r"^adc_", "ADC"),
    (r"^corr_", "corrected samples"),
    (r"^wave_", "waveform bus"),
    (r"^ref_", "reference converter"),
    (r"^sens_", "sensor codes"),
    (r"^ring_", "register ring"),
    (r"^scan_", "test"),
    (r"^(rst_n|ring_rst_n)$", "resets"),
]

SRAM_PIN = re.compile(r"\.u_sram/")
STAGE = re.compile(r"\.[a-z0-9_]*_r([0-9])(\[|\$)")
GATE_PIN = re.compile(r"/(GATE|SCE)$")
SWAP = re.compile(r"\.(swap|frame|marker)[a-z_]*(\[|\$)")


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return f"{unit} {match.group(1)}" if match.groups() else unit
    return "top level"


def interface_of(port):
    for pattern, interface in INTERFACES:
        if re.match(pattern, port):
            return interface
    raise ValueError(f"port {port} belongs to no interface")


def classify(check, endpoint, startpoint, ports):
    if endpoint in ports:
        return "ports", f"output {interface_of(endpoint)}"
    if startpoint in ports:
        return "ports", f"input {interface_of(startpoint)}"
    if SRAM_PIN.search(startpoint):
        return "SRAM", f"read into {unit_of(endpoint)}"
    if SRAM_PIN.search(endpoint):
        return "SRAM", f"input from {unit_of(startpoint)}"
    if check in ("recovery", "removal"):
        return "reset", f"{check} in {unit_of(endpoint)}"
    if GATE_PIN.search(endpoint):
        return "clock gating", f"enable in {unit_of(endpoint)}"
    if SWAP.search(startpoint):
        return "swap strobe", unit_of(endpoint)
    stage = STAGE.search(endpoint)
    unit = unit_of(endpoint)
    if stage and unit.startswith("lane"):
        unit += f" S{stage.group(1)}"
    return "register", unit


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: endpoint_classes.py STA_TSV [SLACK_NS]")
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 0.0
    ports = set()
    rows = []
    worst = None
    with open(sys.argv[1]) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports.add(fields[1])
            elif fields[0] == "slack" and fields[1] == "max":
                if len(fields) != 7:
                    sys.exit(f"{sys.argv[1]}:{number}: slack row with {len(fields)} fields")
                rows.append((fields[2], float(fields[4]), fields[5], fields[6]))
            elif fields[0] == "worst" and fields[1] == "max":
                worst = float(fields[2])
    if not ports or not rows or worst is None:
        sys.exit(f"{sys.argv[1]}: no port, slack or worst rows; not a sign-off timing table")

    groups = {}
    failing = []
    for check, slack, endpoint, startpoint in rows:
        if slack >= limit:
            continue
        key = classify(check, endpoint, startpoint, ports)
        count, low = groups.get(key, (0, slack))
        groups[key] = (count + 1, min(low, slack))
        failing.append((slack, key, startpoint, endpoint))
    if failing and abs(min(row[0] for row in failing) - worst) > 1e-6:
        sys.exit(f"worst slack {worst} of the table is not among the endpoints read")

    print(f"# setup, recovery and other max checks below {limit} ns, from {sys.argv[1]}")
    print(f"{'class':<14} {'detail':<40} {'count':>6} {'worst_ns':>9}")
    for key, (count, low) in sorted(groups.items(), key=lambda item: item[1][1]):
        print(f"{key[0]:<14} {key[1]:<40} {count:>6} {low:>9.3f}")
    print(f"{'total':<14} {'':<40} {len(failing):>6} {worst if failing else 0:>9.3f}")
    print()
    print("# endpoints")
    for slack, key, startpoint, endpoint in sorted(failing):
        print(f"{slack:>9.3f}  {key[0]:<14} {key[1]:<30} {startpoint} -> {endpoint}")


if __name__ == "__main__":
    main()
