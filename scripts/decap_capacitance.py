#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# CORNERS
# name, MOS model section of cornerMOSlv.lib, supply in V, temperature in C
CORNERS = [
    ("typ", "mos_tt", 1.20, 25),
    ("slow", "mos_ss", 1.08, 125),
    ("fast", "mos_ff", 1.32, -40),
    ("slow_tt", "mos_tt", 1.08, 125),
    ("fast_tt", "mos_tt", 1.32, -40),
]
MAIN_CORNERS = ["typ", "slow", "fast"]
START_FREQUENCY = 1e6
STOP_FREQUENCY = 100e6
POINTS_PER_DECADE = 10
EPSILON_OXIDE = 3.9 * 8.854e-12    # F/m

# A decap whose measured capacitance is far from its thin-oxide estimate points at a wrong
# bias or a wrong device, so such a result is refused rather than printed.
RATIO_LIMITS = (0.5, 1.2)


class Failure(Exception):
    pass


def need_file(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


# KIT FILES
def kit_paths():
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(name):
            raise Failure(f"{name} is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    models = kit / "libs.tech/ngspice/models"
    return {
        "netlist": need_file(kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"),
        "corners": need_file(models / "cornerMOSlv.lib"),
        "parameters": need_file(models / "sg13g2_moslv_parm.lib"),
        "spiceinit": need_file(kit / "libs.tech/ngspice/.spiceinit"),
        "lef": need_file(Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
    }


def read_subcircuit(netlist, cell):
    match = re.search(rf"^\.subckt\s+{re.escape(cell)}\s.*?^\.ends\b[^\n]*\n",
                      netlist.read_text(), flags=re.M | re.S | re.I)
    if not match:
        raise Failure(f"{cell} is not in the kit netlist {netlist}")
    text = match.group()
    pins = text.split("\n", 1)[0].split()[2:]
    if pins != ["VDD", "VSS"]:
        raise Failure(f"{cell} has pins {' '.join(pins)}, not VDD VSS")
    return text


def gate_area(subcircuit):
    areas = {"nmos": 0.0, "pmos": 0.0, "devices": 0}
    for line in subcircuit.splitlines()[1:-1]:
        if not line.strip() or line.startswith("*"):
            continue
        device = re.search(r"\bsg13_lv_(nmos|pmos)\b", line)
        sizes = dict(re.findall(r"\b(w|l|m)=([0-9.eE+-]+[unp]?)", line))
        if not device or not {"w", "l"} <= sizes.keys():
            raise Failure(f"cannot read the device line '{line.strip()}'")
        width, length = spice_number(sizes["w"]), spice_number(sizes["l"])
        areas[device.group(1)] += width * length * spice_number(sizes.get("m", "1"))
        areas["devices"] += 1
    return areas


def spice_number(text):
    scale = {"u": 1e-6, "n": 1e-9, "p": 1e-12}
    if text[-1] in scale:
        return float(text[:-1]) * scale[text[-1]]
    return float(text)


def oxide_thickness(parameters):
    text = parameters.read_text()
    thickness = {}
    for device in ("nmos", "pmos"):
        model = re.search(rf"^\.model\s+sg13g2_lv_{device}_psp\s.*?(?=^\.model)", text, flags=re.M | re.S)
        value = model and re.search(r"\btoxo\s*=\s*'([0-9.eE+-]+)\*", model.group())
        if not value:
            raise Failure(f"no toxo for sg13g2_lv_{device}_psp in {parameters}")
        thickness[device] = float(value.group(1))
    return thickness


def cell_area(lef, cell):
    match = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)",
                      lef.read_text(), flags=re.M | re.S)
    if not match or re.search(r"^END\s", match.group(), flags=re.M):
        raise Failure(f"no SIZE for {cell} in {lef}")
    return float(match.group(1)) * float(match.group(2))


# DECK
def write_deck(path, corner, paths, cells, subcircuits):
    name, section, supply, temperature = corner
    lines = [
        f"Decap capacitance on VDD, corner {name}",
        f".lib {paths['corners']} {section}",
        f".temp {temperature}",
        "",
    ]
    for cell in dict.fromkeys(cells):
        lines.append(subcircuits[cell].rstrip())
    lines.append("")
    for index, cell in enumerate(cells, 1):
        lines.append(f"V{index} supply{index} 0 dc {supply} ac 1")
        lines.append(f"X{index} supply{index} 0 {cell}")
    lines.append("")

    # The source current flows into its positive node, so the cell's charging current is -i(V).
    lines += [
        ".control",
        f"ac dec {POINTS_PER_DECADE} {START_FREQUENCY:g} {STOP_FREQUENCY:g}",
    ]
    for index in range(1, len(cells) + 1):
        lines.append(f"let cap{index} = -imag(i(v{index})) / (2 * pi * real(frequency))")
    lines += [
        "set wr_singlescale",
        "set wr_vecnames",
        f"wrdata {path.stem}.txt " + " ".join(f"cap{index}" for index in range(1, len(cells) + 1)),
        ".endc",
        ".end",
    ]
    path.write_text("\n".join(lines) + "\n")


def femtofarad(value):
    return f"{value * 1e15 + 0.0:.2f}"


def run_deck(deck, ngspice):
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    log = deck.with_suffix(".log")
    result = deck.with_suffix(".txt")
    result.unlink(missing_ok=True)
    with open(log, "w") as handle:
        run = subprocess.run([ngspice, "-b", deck.name], cwd=deck.parent, env=environment,
                             stdout=handle, stderr=subprocess.STDOUT)

    # ngspice in batch mode exits 0 after many deck errors, so its log is searched as well.
    text = log.read_text()
    errors = [line.strip() for line in text.splitlines()
              if re.search(r"\berror\b|\bfatal\b|singular matrix|no such|can't find|unknown", line, re.I)]
    if run.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit code {run.returncode}"
        raise Failure(f"ngspice failed on {deck} ({detail}), see {log}")
    return result


def read_result(path, count):
    if not path.is_file():
        raise Failure(f"ngspice wrote no result {path}")
    rows = path.read_text().split("\n")
    header = rows[0].split()
    expected = ["frequency"] + [f"cap{index}" for index in range(1, count + 1)]
    if header != expected:
        raise Failure(f"unexpected columns in {path}: {' '.join(header)}")
    table = []
    for row in rows[1:]:
        if not row.strip():
            continue
        try:
            values = [float(value) for value in row.split()]
        except ValueError:
            raise Failure(f"cannot read the row '{row.strip()}' of {path}")
        if len(values) != len(expected) or not all(math.isfinite(value) for value in values):
            raise Failure(f"cannot read the row '{row.strip()}' of {path}")
        table.append(values)
    decades = math.log10(STOP_FREQUENCY / START_FREQUENCY)
    if len(table) != round(decades * POINTS_PER_DECADE) + 1:
        raise Failure(f"{path} has {len(table)} frequency points")
    return table


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="folder for the decks and logs")
    parser.add_argument("cells", nargs="+")
    arguments = parser.parse_args()

    ngspice = shutil.which("ngspice")
    if not ngspice:
        raise Failure("ngspice is not on PATH")
    paths = kit_paths()
    subcircuits = {cell: read_subcircuit(paths["netlist"], cell) for cell in arguments.cells}
    areas = {cell: cell_area(paths["lef"], cell) for cell in arguments.cells}
    gates = {cell: gate_area(subcircuits[cell]) for cell in arguments.cells}
    thickness = oxide_thickness(paths["parameters"])

    arguments.build.mkdir(parents=True, exist_ok=True)
    shutil.copy(paths["spiceinit"], arguments.build / ".spiceinit")

    capacitance = {}
    spread = {}
    for corner in CORNERS:
        deck = arguments.build / f"decap_{corner[0]}.cir"
        write_deck(deck, corner, paths, arguments.cells, subcircuits)
        table = read_result(run_deck(deck, ngspice), len(arguments.cells))
        middle = table[len(table) // 2]
        for index, cell in enumerate(arguments.cells, 1):
            values = [row[index] for row in table]
            capacitance[cell, corner[0]] = middle[index]
            if middle[index] > 0:
                spread[cell, corner[0]] = (max(values) - min(values)) / middle[index]
            elif any(values):
                raise Failure(f"{cell} at {corner[0]}: capacitance {middle[index]:g} F is not positive")

    # Thin-oxide estimate from the drawn gate area, at the typical oxide thickness
    estimate = {cell: sum(EPSILON_OXIDE / thickness[device] * gates[cell][device] for device in thickness)
                for cell in arguments.cells}
    for cell in arguments.cells:
        if estimate[cell] == 0:
            continue
        ratio = capacitance[cell, "typ"] / estimate[cell]
        if not RATIO_LIMITS[0] <= ratio <= RATIO_LIMITS[1]:
            raise Failure(f"{cell}: {capacitance[cell, 'typ'] * 1e15:.2f} fF is {ratio:.2f} times "
                          f"its thin-oxide estimate {estimate[cell] * 1e15:.2f} fF")

    # REPORT
    corner_text = {name: f"{section}, {supply:.2f} V, {temperature} C" for name, section, supply, temperature in CORNERS}
    print("Decoupling capacitance between VDD and VSS, small-signal AC at the DC supply")
    print(f"(C = Im(I) / (2 pi f V), {START_FREQUENCY / 1e6:g} MHz to {STOP_FREQUENCY / 1e6:g} MHz, "
          f"value at {table[len(table) // 2][0] / 1e6:g} MHz)")
    print()
    for name in MAIN_CORNERS:
        print(f"  {name:8} {corner_text[name]}")
    print()
    header = f"{'cell':16} {'devices':>7} " + " ".join(f"{name + ' fF':>9}" for name in MAIN_CORNERS)
    header += f" {'area um2':>9} {'typ fF/um2':>10}"
    print(header)
    print("-" * len(header))
    for cell in arguments.cells:
        row = f"{cell:16} {gates[cell]['devices']:7d} "
        row += " ".join(f"{femtofarad(capacitance[cell, name]):>9}" for name in MAIN_CORNERS)
        row += f" {areas[cell]:9.4f} {capacitance[cell, 'typ'] * 1e15 / areas[cell] + 0.0:10.3f}"
        print(row)
    print()

    print("Typical models at the slow and fast supply and temperature")
    print()
    other = [name for name, *_ in CORNERS if name not in MAIN_CORNERS]
    for name in other:
        print(f"  {name:8} {corner_text[name]}")
    print()
    header = f"{'cell':16} " + " ".join(f"{name + ' fF':>10}" for name in other)
    print(header)
    print("-" * len(header))
    for cell in arguments.cells:
        print(f"{cell:16} " + " ".join(f"{femtofarad(capacitance[cell, name]):>10}" for name in other))
    print()

    print("Check against the drawn thin-oxide gate area (Cox = 3.9 e0 / toxo, "
          f"toxo {thickness['nmos'] * 1e9:.4f} nm NMOS, {thickness['pmos'] * 1e9:.4f} nm PMOS)")
    print()
    header = f"{'cell':16} {'NMOS um2':>9} {'PMOS um2':>9} {'Cox*WL fF':>10} {'typ/est':>8} {'AC spread':>10}"
    print(header)
    print("-" * len(header))
    for cell in arguments.cells:
        ratio, worst = "-", "-"
        if estimate[cell]:
            ratio = f"{capacitance[cell, 'typ'] / estimate[cell]:.3f}"
        if any(key[0] == cell for key in spread):
            worst = f"{max(spread[key] for key in spread if key[0] == cell):.1e}"
        print(f"{cell:16} {gates[cell]['nmos'] * 1e12:9.3f} {gates[cell]['pmos'] * 1e12:9.3f} "
              f"{femtofarad(estimate[cell]):>10} {ratio:>8} {worst:>10}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"decap_capacitance: {failure}")
