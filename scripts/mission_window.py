#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

# Lines that the bench and sign-off's own probe print in the activity run. The probe run must print the same ones, or
# its times are not those of sign-off's run.
SHARED = re.compile(r"^(FIGURE |checked |BENCH |SIGNOFF (clock|reset) )")
MISSION = re.compile(r"^MISSION (from_ns|to_ns|end_ns) ([0-9.]+)$")
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]


def shared_lines(path):
    with open(path) as log:
        return sorted(line.rstrip("\n") for line in log if SHARED.match(line))


def mission_times(path):
    times = {}
    with open(path) as log:
        for line in log:
            found = MISSION.match(line.strip())
            if found:
                times[found.group(1)] = float(found.group(2))
    return times


def shown(value):
    return f"{value:.3f}" if isinstance(value, (int, float)) else repr(value)


def window(config):
    with open(config, "rb") as file:
        power = tomllib.load(file).get("power", {})
    return power.get("from_ns"), power.get("to_ns")


# TIMES
def times(arguments):
    ours, theirs = shared_lines(arguments.run), shared_lines(arguments.signoff_run)
    if not theirs:
        sys.exit(f"{arguments.signoff_run}: no bench or sign-off lines, so there is no run to compare with")
    if ours != theirs:
        for line in sorted(set(theirs) - set(ours)):
            print(f"only in sign-off's run: {line}")
        for line in sorted(set(ours) - set(theirs)):
            print(f"only in the probe run: {line}")
        sys.exit(f"{arguments.run}: the probe run differs from sign-off's run {arguments.signoff_run}")

    found = mission_times(arguments.run)
    missing = [key for key in ("from_ns", "to_ns", "end_ns") if key not in found]
    if missing:
        sys.exit(f"{arguments.run}: the probe printed no {' or '.join(missing)}")
    print(f"probe run equal to sign-off's ({len(ours)} lines), workload ends at {found['end_ns']:.3f} ns")
    print(f"from_ns = {found['from_ns']:.3f}")
    print(f"to_ns = {found['to_ns']:.3f}")

    status = 0
    for config in arguments.configs:
        committed = dict(zip(("from_ns", "to_ns"), window(config)))
        wrong = [f"{key} is {shown(committed[key])}, the run gives {found[key]:.3f}" for key in committed
                 if not isinstance(committed[key], (int, float)) or round(committed[key], 3) != round(found[key], 3)]
        if wrong:
            print(f"{config}: {', '.join(wrong)}")
            status = 1
        else:
            print(f"{config}: window matches the run")
    return status


# FIGURES
def figures(arguments):
    with open(arguments.report) as file:
        report = json.load(file)
    values = report["figures"]
    start, end = window(arguments.config)
    print(f"{report['name']} ({arguments.report}): {report['verdict']}")
    print(f"  window {start} to {end} ns of the workload run")
    for name in FIGURES:
        value = values.get(name)
        print(f"  {name:24} {'missing' if value is None else f'{value:.4f}'}")
    if arguments.design:
        # Energy per corrected sample: the power over the sample rate, which is the samples per clk cycle that the
        # design claims over clk's period.
        with open(arguments.design) as file:
            design = json.load(file)
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
        samples = design["goal"]["claimed"] if design["goal"]["figure"] == "samples_per_cycle" else None
        power = values.get("power_mw")
        if samples is None or power is None:
            print("  energy_per_sample_pj     missing")
            return 1
        print(f"  {'sample_rate_msps':24} {1000.0 * samples / period:.1f}")
        print(f"  {'energy_per_sample_pj':24} {power * period / samples:.2f}")
    for item in report["checks"]["power"]["items"]:
        print(f"  {item['name']}: {item['text']}")
    return 0 if report["checks"]["power"]["status"] == "pass" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    parser_times = commands.add_parser("times")
    parser_times.add_argument("run")
    parser_times.add_argument("signoff_run")
    parser_times.add_argument("configs", nargs="*")
    parser_figures = commands.add_parser("figures")
    parser_figures.add_argument("report")
    parser_figures.add_argument("config")
    parser_figures.add_argument("--design", help="design.json, for the energy per corrected sample")
    arguments = parser.parse_args()
    return times(arguments) if arguments.command == "times" else figures(arguments)


if __name__ == "__main__":
    sys.exit(main())
