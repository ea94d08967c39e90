#!/usr/bin/env python3
import argparse
import csv
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ASSUMED_SHARE = 0.20
REFERENCE_NOTES = {
    "access": "cycles in which the macro is accessed (en)",
    "write": "cycles in which the macro is written (en && we)",
    "read": "cycles after a read (en_q && !we_q one cycle earlier)",
}


class Failure(Exception):
    pass


# TABLE
# A table either gives release 2.0's load condition of each group (release_2_0_load, lag), for the run of release
# 2.0's RTL, or names the groups of that run that each gate is held to (release_2_0_gates, shift), for a product
# whose gates have no single partner in release 2.0.
def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        rows = list(reader)
        columns = reader.fieldnames or []
    if not rows:
        raise Failure(f"{path}: no gates listed")
    held = "release_2_0_gates" in columns
    fields = ("gate", "group", "registers", "reference") + (
        ("release_2_0_gates", "shift") if held else ("release_2_0_load", "lag"))
    for number, row in enumerate(rows, start=2):
        if not all(row.get(key) for key in fields):
            raise Failure(f"{path}:{number}: a field is empty")
        if not held and row["lag"] not in ("0", "1"):
            raise Failure(f"{path}:{number}: lag must be 0 or 1")
        if held and not re.fullmatch(r"[0-7]", row["shift"]):
            raise Failure(f"{path}:{number}: shift must be a number of cycles from 0 to 7")
        if row["reference"] != "load" and row["reference"] not in REFERENCE_NOTES:
            raise Failure(f"{path}:{number}: unknown reference kind {row['reference']}")
    gates = [row["gate"] for row in rows]
    repeated = sorted({gate for gate in gates if gates.count(gate) > 1})
    if repeated:
        raise Failure(f"{path}: {', '.join(repeated)} listed more than once")
    return rows


# RELEASE 2.0 RTL
def extract_release(commit, folder, patch=None):
    if shutil.which("git") is None:
        raise Failure("git is not installed, so release 2.0's RTL cannot be read")

    def show(path):
        result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"cannot read {path} at commit {commit}: {result.stderr.strip()}")
        return result.stdout

    if subprocess.run(["git", "rev-parse", "--git-dir"], capture_output=True).returncode != 0:
        raise Failure("not inside the project's git repository, so release 2.0's RTL cannot be read")
    verify = subprocess.run(["git", "rev-parse", "-q", "--verify", f"{commit}^{{commit}}"], capture_output=True)
    if verify.returncode != 0:
        raise Failure(f"commit {commit} (release 2.0 RTL) is not in this repository")
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in json.loads(show("design.json"))["files"]:
        target = folder / Path(name).name
        target.write_text(show(name))
        paths.append(str(target))
    if patch is not None:
        if shutil.which("patch") is None:
            raise Failure("patch is not installed, so release 2.0's RTL cannot be changed")
        result = subprocess.run(["patch", "-p1", "-d", str(folder), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"{patch} does not apply to release 2.0's RTL: {result.stdout.strip()} {result.stderr.strip()}")
    return paths


# MONITOR
LITERAL_OR_NAME = re.compile(r"\d*'[sS]?[bodhBODH][\w?]+|(?<![\w$.'])(?P<name>[A-Za-z_][\w$]*)")


def scoped(expression, scope):
    return LITERAL_OR_NAME.sub(
        lambda match: scope + match.group("name") if match.group("name") else match.group(), expression)


def unit_scope(gate):
    return "bench.dut." + gate.rsplit(".", 1)[0] + "."


# A register is named relative to its gate's unit, or from the top where the gate sits in a generate block.
def register_path(gate, name):
    return "bench.dut." + name if "." in name else unit_scope(gate) + name


def condition(row, mode):
    if mode == "enables":
        return f"bench.dut.{row['gate']}.enable"
    if mode == "netlist":
        return f"bench.dut.\\{row['gate']}.u_gate .GATE"
    return scoped(row["release_2_0_load"], unit_scope(row["gate"]))


MONITOR = """\
// Gate activity monitor (@MODE@) around the locked bench.
`timescale 1ns/1ps

module gate_activity_monitor;

  gavdos_lin_tb bench ();

  localparam int GATES = @GATES@;
  localparam logic [GATES-1:0] LAGGED = @LAGGED@;   // conditions taken one cycle late

  string names [GATES] = '{
    @NAMES@
  };

  int               bits [GATES];
  int               cycles;
  int               open_cycles [GATES];
  int               unknown_cycles [GATES];
  int               last_unknown [GATES];
  logic [GATES-1:0] previous;
  logic [63:0]      digest;
  int               digest_words;
  int               unknown_words;
  bit               reset_seen;
  int               release_cycle;
  int               trace;
@DECLARATIONS@
  // SETUP
  initial begin
    string path;
    if (!$value$plusargs("activity_trace=%s", path))
      path = "activity_trace.txt";
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", path);
    previous = '0;
    digest = 64'hcbf2_9ce4_8422_2325;
@BITS@
  end

  // OUTPUT DIGEST
  function automatic void mix(input logic [127:0] value);
    if ($isunknown(value)) begin
      unknown_words++;
      value = '1;
    end
    digest = (digest ^ value[63:0] ^ value[127:64]) * 64'h0000_0100_0000_01b3;
    digest_words++;
  endfunction

  // SAMPLING
  // Everything is read in the active region of the rising edge of clk, before any register of the edge is
  // written, so the values are those that the gates' latches hold.
  always @(posedge bench.clk) begin
    logic [GATES-1:0] now;
    logic [GATES-1:0] sampled;
    logic [GATES-1:0] open;
    logic [GATES-1:0] unknown;

@CONDITIONS@
@CHECKS@
    sampled = (now & ~LAGGED) | (previous & LAGGED);
    previous = now;
    cycles++;
    for (int i = 0; i < GATES; i++) begin
      open[i] = sampled[i] === 1'b1;
      unknown[i] = $isunknown(sampled[i]);
      if (open[i]) begin
        open_cycles[i]++;
      end else if (sampled[i] !== 1'b0) begin
        unknown_cycles[i]++;
        last_unknown[i] = cycles;
      end
    end
    if (open != '0 || unknown != '0)
      $fwrite(trace, "%0d %h %h\\n", cycles, open, unknown);

    if (bench.rst_n === 1'b0) begin
      reset_seen = 1;
    end else if (reset_seen) begin
      if (release_cycle == 0)
        release_cycle = cycles;
      mix(bench.corr_samples);
      mix(bench.wave_out);
      mix({bench.corr_frame, bench.ref_start, bench.ref_phase, bench.ref_ready, bench.sens_ready,
           bench.ring_out_valid, bench.ring_out_data});
    end
  end

  // COUNTS
  final begin
    $display("ACTIVITY cycles %0d release %0d", cycles, release_cycle);
    $display("ACTIVITY outputs %0d words, %0d unknown, digest %h", digest_words, unknown_words, digest);
    for (int i = 0; i < GATES; i++)
      $display("ACTIVITY gate %s open %0d unknown %0d last_unknown %0d bits %0d", names[i], open_cycles[i],
               unknown_cycles[i], last_unknown[i], bits[i]);
@MOVED@
    $fclose(trace);
  end

endmodule
"""

# A listed register that changes at an edge at which its gate was closed is not behind that gate.
REGISTER_DECLARATIONS = """
  // REGISTERS BEHIND THE GATES
  localparam int REGISTERS = @REGISTERS@;

  logic [GATES-1:0] closed;
  int               moved [REGISTERS];
  int               first_moved [REGISTERS];

  string register_names [REGISTERS] = '{
    @REGISTER_NAMES@
  };

@HELD@
"""

REGISTER_CHECK = """\
    begin
      logic [WIDTH_@N@-1:0] value;
      value = {>>{@REGISTER@}};
      if (closed[@GATE@] && !$isunknown(held_@N@) && !$isunknown(value) && value != held_@N@) begin
        if (moved[@N@] == 0)
          first_moved[@N@] = cycles;
        moved[@N@]++;
      end
      held_@N@ = value;
    end
"""

MOVED_REPORT = """\
    for (int i = 0; i < REGISTERS; i++)
      if (moved[i] != 0)
        $display("ACTIVITY moved %s %0d first %0d", register_names[i], moved[i], first_moved[i]);"""


def fill(template, **fields):
    for key, value in fields.items():
        template = template.replace(f"@{key.upper()}@", str(value))
    return template


def write_monitor(rows, mode, path):
    if mode == "reference" and any("release_2_0_load" not in row for row in rows):
        raise Failure("the table gives no release 2.0 load conditions, so it cannot run on release 2.0's RTL")
    gates = len(rows)
    lagged = sum(1 << index for index, row in enumerate(rows) if mode == "reference" and row["lag"] == "1")
    registers = [(index, register_path(row["gate"], name), f"{row['gate']} {name}")
                 for index, row in enumerate(rows) for name in row["registers"].split()]

    bits = ""
    if mode != "netlist":
        bits = "\n".join(f"    bits[{index}] = " + " + ".join(
            f"$bits({register_path(row['gate'], name)})" for name in row["registers"].split()) + ";"
            for index, row in enumerate(rows))
    conditions = "\n".join(f"    now[{index}] = ({condition(row, mode)}) ? 1'b1 : 1'b0;"
                           for index, row in enumerate(rows))

    declarations = checks = moved = ""
    if mode == "enables":
        held = "\n".join(f"  localparam int WIDTH_{number} = $bits({reference});\n"
                         f"  logic [WIDTH_{number}-1:0] held_{number};"
                         for number, (_, reference, _) in enumerate(registers))
        declarations = fill(REGISTER_DECLARATIONS, registers=len(registers), held=held,
                            register_names=",\n    ".join(f'"{label}"' for _, _, label in registers))
        checks = "\n" + "".join(fill(REGISTER_CHECK, n=number, gate=index, register=reference)
                                for number, (index, reference, _) in enumerate(registers))
        checks += "\n" + "\n".join(
            f"    closed[{index}] = bench.dut.{row['gate']}.enable === 1'b0 && "
            f"bench.dut.{row['gate']}.test_enable === 1'b0;" for index, row in enumerate(rows)) + "\n"
        moved = MOVED_REPORT

    text = fill(MONITOR, mode=mode, gates=gates, lagged=f"{gates}'h{lagged:x}",
                names=",\n    ".join(f'"{row["gate"]}"' for row in rows), declarations=declarations,
                bits=bits, conditions=conditions, checks=checks, moved=moved)
    Path(path).write_text(text)


def check_netlist(rows, netlist):
    text = Path(netlist).read_text()
    missing = [row["gate"] for row in rows if not re.search(
        r"^\s*sg13g2_slgcp_1\s+\\" + re.escape(row["gate"] + ".u_gate") + r"\s", text, flags=re.M)]
    if missing:
        raise Failure(f"{netlist} has no sg13g2_slgcp_1 for {', '.join(missing)}")


# RUN RESULTS
GATE_LINE = re.compile(r"ACTIVITY gate (\S+) open (\d+) unknown (\d+) last_unknown (\d+) bits (\d+)$")
MOVED_LINE = re.compile(r"ACTIVITY moved (\S+) (\S+) (\d+) first (\d+)$")
BENCH_LINE = re.compile(r"(checked |FIGURE |BENCH )")


def read_run(log, trace):
    run = {"log": log, "gates": {}, "moved": [], "bench": [], "cycles": None, "release": 0, "outputs": None}
    for line in Path(log).read_text(errors="replace").splitlines():
        line = line.strip()
        if line.startswith("ACTIVITY cycles "):
            run["cycles"], run["release"] = int(line.split()[2]), int(line.split()[4])
        elif line.startswith("ACTIVITY outputs "):
            run["outputs"] = line[len("ACTIVITY outputs "):]
        elif (match := GATE_LINE.match(line)):
            run["gates"][match.group(1)] = [int(field) for field in match.groups()[1:]]
        elif (match := MOVED_LINE.match(line)):
            run["moved"].append(match.groups())
        elif BENCH_LINE.match(line):
            run["bench"].append(line)
    if run["cycles"] is None or not run["gates"]:
        raise Failure(f"{log}: no counts, so the run ended before its final block")

    run["trace"] = {}
    run["unknown"] = {}
    for line in Path(trace).read_text().splitlines():
        if line.startswith("#"):
            continue
        cycle, open_mask, unknown_mask = line.split()
        run["trace"][int(cycle)] = int(open_mask, 16)
        run["unknown"][int(cycle)] = int(unknown_mask, 16)
    return run


def bench_passed(run):
    return bool(run["bench"]) and run["bench"][-1] == "BENCH PASS"


def divergence(enables, reference):
    if enables["cycles"] != reference["cycles"]:
        return f"{enables['cycles']} cycles against {reference['cycles']}"
    if enables["outputs"] != reference["outputs"]:
        return f"outputs {enables['outputs']} against {reference['outputs']}"
    if enables["bench"] != reference["bench"]:
        return "the bench reports differ"
    return None


# COMPARISON
# A gate held to several groups of release 2.0 may be enabled at most as often as they load together, and only in a
# cycle in which one of them loads or in the given number of cycles after such a load.
def partners(row):
    return (row.get("release_2_0_gates") or row["gate"]).split()


def compare(rows, enables, reference, label):
    failures = []
    for run, name in ((enables, label), (reference, "release 2.0")):
        if not bench_passed(run):
            failures.append(f"{run['log']}: the bench did not pass on {name}")
        wanted = [gate for row in rows for gate in ([row["gate"]] if run is enables else partners(row))]
        missing = [gate for gate in wanted if gate not in run["gates"]]
        if missing:
            raise Failure(f"{run['log']}: no count for {', '.join(missing)}")

    diverged = divergence(enables, reference)
    if diverged:
        failures.append(f"the runs of {label} and release 2.0 diverge ({diverged}), so no cycle is compared")

    for gate, register, count, first in enables["moved"]:
        failures.append(f"{gate}: {register} changed in {count} cycles with the gate closed (first at cycle {first}), "
                        f"so it is not behind the gate and {gate}'s row in the table is out of date")

    cycles = enables["cycles"]
    release = min(enables["release"], reference["release"])
    possible = {cycle: mask | reference["unknown"].get(cycle, 0) for cycle, mask in reference["trace"].items()}

    # Each run's trace has one bit per gate, in the order of its counts in the log.
    enables_bit = {gate: index for index, gate in enumerate(enables["gates"])}
    reference_bit = {gate: index for index, gate in enumerate(reference["gates"])}
    table = []
    notes = []
    early_unknown = 0
    for row in rows:
        gate = row["gate"]
        sources = partners(row)
        shift = int(row.get("shift") or 0)
        open_cycles, unknown, last_unknown, bits = enables["gates"][gate]
        counts = [reference["gates"][source] for source in sources]
        loads = sum(count[0] for count in counts)
        reference_unknown = sum(count[1] for count in counts)
        reference_last = max(count[2] for count in counts)
        bits = bits or (counts[0][3] if sources == [gate] else 0)
        share = open_cycles / cycles if cycles else 0.0

        problems = []
        if open_cycles > loads:
            problems.append(f"{open_cycles - loads} more cycles")
            together = "" if len(sources) == 1 else f" its {len(sources)} groups"
            failures.append(f"{gate}: enabled in {open_cycles} cycles, release 2.0 loads{together} in {loads}")
        if not diverged:
            mask = sum(1 << reference_bit[source] for source in sources)
            allowed = {cycle + later for cycle, bits_now in possible.items() if bits_now & mask
                       for later in range(shift + 1)}
            beyond = sorted(cycle for cycle, bits_now in enables["trace"].items()
                            if bits_now >> enables_bit[gate] & 1 and cycle not in allowed)
            if beyond:
                problems.append(f"{len(beyond)} cycles without a load")
                before = {0: "", 1: ", nor in the cycle before"}.get(shift, f", nor in the {shift} cycles before")
                failures.append(f"{gate}: enabled in {len(beyond)} cycles in which release 2.0 loads nothing{before} "
                                f"(first at cycle {beyond[0]})")
        if problems:
            verdict = "FAIL, " + ", ".join(problems)
        elif share > ASSUMED_SHARE:
            verdict = "pass, above the estimate"
        else:
            verdict = "pass"

        for count, last, what in ((unknown, last_unknown, "enable"),
                                  (reference_unknown, reference_last, "release 2.0 condition")):
            if count and last < release:
                early_unknown = max(early_unknown, last)
            elif count:
                notes.append(f"{gate}: {what} unknown in {count} cycles, the last at cycle {last}")

        registers = ", ".join(row["registers"].split()) + (f" ({bits} bits)" if bits else "")
        kind = row["reference"]
        table.append([gate, row["group"], registers, str(open_cycles), f"{share:.4f}",
                      str(loads) + ("" if kind == "load" else f" ({kind})"), f"{ASSUMED_SHARE:.2f}", verdict])
    if early_unknown:
        notes.insert(0, f"Enables and conditions are unknown in some of cycles 1 to {early_unknown}, before the reset "
                        f"has reached every unit. These count as neither enabled nor loaded, and no gate is faulted "
                        f"for them.")
    return table, notes, failures


def print_table(header, table):
    widths = [max(len(line[column]) for line in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    numeric = {3, 4, 5, 6}

    def show(line):
        fields = [field.rjust(width) if column in numeric else field.ljust(width)
                  for column, (field, width) in enumerate(zip(line, widths))]
        print("  ".join(fields).rstrip())

    print(rule)
    show(header)
    print(rule)
    for line in table:
        show(line)
    print(rule)


# COMMANDS
def main():
    parser = argparse.ArgumentParser(
        description="Clock gate activity on the workload run against release 2.0's load conditions.")
    commands = parser.add_subparsers(dest="command", required=True)

    release = commands.add_parser("release", help="write release 2.0's RTL files and print their paths")
    release.add_argument("commit")
    release.add_argument("folder", type=Path)
    release.add_argument("--patch", help="patch applied to the files, one folder level stripped")

    monitor = commands.add_parser("monitor", help="write a monitor around the bench")
    monitor.add_argument("mode", choices=["enables", "netlist", "reference"])
    monitor.add_argument("table")
    monitor.add_argument("output")
    monitor.add_argument("--netlist", help="netlist whose gate cells the monitor reads")

    check = commands.add_parser("compare", help="print the table and fail on a gate open beyond release 2.0")
    check.add_argument("table")
    check.add_argument("enables_log")
    check.add_argument("enables_trace")
    check.add_argument("reference_log")
    check.add_argument("reference_trace")
    check.add_argument("--label", default="the RTL")
    arguments = parser.parse_args()

    if arguments.command == "release":
        print(" ".join(extract_release(arguments.commit, arguments.folder, arguments.patch)))
        return

    rows = read_table(arguments.table)
    if arguments.command == "monitor":
        if arguments.netlist:
            check_netlist(rows, arguments.netlist)
        write_monitor(rows, arguments.mode, arguments.output)
        return

    enables = read_run(arguments.enables_log, arguments.enables_trace)
    reference = read_run(arguments.reference_log, arguments.reference_trace)
    table, notes, failures = compare(rows, enables, reference, arguments.label)

    print(f"Gate activity of {arguments.label} on the workload run, {enables['cycles']} cycles of clk")
    print()
    header = ["gate", "register group", "registers", "enabled", "share", "release 2.0", "assumed", "verdict"]
    print_table(header, table)
    print()
    kinds = [kind for kind in REFERENCE_NOTES if any(row["reference"] == kind for row in rows)]
    if kinds:
        print("Release 2.0 loaded the table wrappers' registers in every cycle, so the marked release 2.0 counts "
              "are these instead:")
        for kind in kinds:
            print(f"  ({kind}) {REFERENCE_NOTES[kind]}")
    held = [row for row in rows if partners(row) != [row["gate"]] or int(row.get("shift") or 0)]
    if held:
        print("These gates have no group of their own in release 2.0. Each is held to the groups named, with the sum "
              "of their counts above, and may be enabled in the cycles given after one of their loads:")
        for row in held:
            later = {"0": "the same cycle", "1": "0 or 1 cycle later"}.get(
                row["shift"], f"0 to {row['shift']} cycles later")
            print(f"  {row['gate']}: {', '.join(partners(row))}, {later}")
    for note in notes:
        print(note)
    for failure in failures:
        print(failure)
    if failures:
        print(f"gate activity: FAIL, {len(failures)} findings")
        sys.exit(1)
    print(f"gate activity: PASS, {len(rows)} gates")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError, KeyError) as failure:
        print(f"gate_activity: {failure}", file=sys.stderr)
        sys.exit(1)
