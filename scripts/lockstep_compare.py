#!/usr/bin/env python3
import argparse
import sys

RECORD_KINDS = ("H ", "T ", "R ")
END_MARK = "LOCKSTEP END"


def fail(message):
    print(f"lockstep: {message}")
    sys.exit(1)


def records(path):
    # Simulator messages and the bench's event counts are skipped, only header, trace and end lines are compared.
    with open(path, "r", encoding="ascii", errors="replace") as trace:
        for number, line in enumerate(trace, 1):
            if line[:2] in RECORD_KINDS or line.startswith(END_MARK):
                yield number, line.rstrip("\n")


def describe(line, names):
    fields = line.split()
    kind = fields[0]
    if kind not in names:
        fail(f"trace line before its header: {line[:80]}")
    return kind, fields


def first_difference(golden, candidate, names):
    golden_kind, golden_fields = describe(golden, names)
    candidate_kind, candidate_fields = describe(candidate, names)
    columns = names[golden_kind]
    if golden_kind != candidate_kind or golden_fields[1:3] != candidate_fields[1:3] \
            or len(golden_fields) != len(columns) or len(candidate_fields) != len(columns):
        return None
    clock = "clk" if golden_kind == "T" else "ring_clk"
    outputs = [(name, g, c) for name, g, c in zip(columns, golden_fields, candidate_fields) if g != c
               and not name.startswith("in:")]
    inputs = [(name, g, c) for name, g, c in zip(columns, golden_fields, candidate_fields) if g != c
              and name.startswith("in:")]
    where = f"{clock} edge {golden_fields[1]} ({golden_fields[2]} ns)"
    if outputs:
        name, g, c = outputs[0]
        more = f", {len(outputs) - 1} more port(s) differ there" if len(outputs) > 1 else ""
        return f"first difference at {where}, port {name}: golden {g}, candidate {c}{more}"
    name, g, c = inputs[0]
    return (f"stimulus differs at {where} with every output equal, input {name[3:]}: golden {g}, candidate {c} "
            f"(the bench did not drive both runs alike)")


def main():
    parser = argparse.ArgumentParser(description="Compares the port traces of two lockstep runs.")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("--cycles", type=int, help="clk edges that each trace must hold")
    arguments = parser.parse_args()

    try:
        golden_records = records(arguments.golden)
        candidate_records = records(arguments.candidate)
        names = {}
        counts = {"T": 0, "R": 0}
        compared = 0
        golden_end = candidate_end = None
        while True:
            golden = next(golden_records, None)
            candidate = next(candidate_records, None)
            if golden is None and candidate is None:
                break
            if golden is None or candidate is None:
                short = "golden" if golden is None else "candidate"
                fail(f"the {short} trace stops after {compared} lines with no end line, while the other goes on")
            golden_line = golden[1]
            candidate_line = candidate[1]
            if golden_line.startswith(END_MARK) or candidate_line.startswith(END_MARK):
                golden_end = golden_line if golden_line.startswith(END_MARK) else None
                candidate_end = candidate_line if candidate_line.startswith(END_MARK) else None
                if golden_end is None or candidate_end is None:
                    short = "golden" if golden_end is None else "candidate"
                    other = "candidate" if short == "golden" else "golden"
                    fail(f"the {other} trace ends after {compared} lines while the {short} trace goes on "
                         f"({short} line {golden[0] if short == 'golden' else candidate[0]})")
                if golden_end != candidate_end:
                    fail(f"the end lines differ: golden '{golden_end}', candidate '{candidate_end}'")
                break
            if golden_line != candidate_line:
                message = None
                if golden_line[0] != "H":
                    message = first_difference(golden_line, candidate_line, names)
                if message is None:
                    fail(f"the traces part at line {compared + 1}: golden '{golden_line[:100]}', "
                         f"candidate '{candidate_line[:100]}'")
                print(f"lockstep: {message}")
                print(f"lockstep: {counts['T']} clk and {counts['R']} ring_clk lines were equal before it")
                sys.exit(1)
            kind = golden_line[0]
            if kind == "H":
                fields = golden_line.split()
                names[fields[1]] = ["kind"] + fields[2:]
            else:
                counts[kind] += 1
            compared += 1
        if golden_end is None or candidate_end is None:
            empty = [label for label, end in (("golden", golden_end), ("candidate", candidate_end)) if end is None]
            fail(f"no end line in the {' and '.join(empty)} trace, so the run was cut short "
                 f"({counts['T']} clk lines compared)")
        if next(golden_records, None) is not None or next(candidate_records, None) is not None:
            fail("trace lines follow the end line")
    except OSError as error:
        fail(f"cannot read a trace: {error}")

    if set(names) != {"T", "R"}:
        fail("a trace header is missing")
    end_fields = golden_end.split()
    try:
        end_cycles = int(end_fields[end_fields.index("cycles") + 1])
    except (ValueError, IndexError):
        fail(f"unparsed end line: {golden_end}")
    if end_cycles != counts["T"]:
        fail(f"the end line counts {end_cycles} clk edges, but {counts['T']} clk lines were traced")
    if arguments.cycles is not None and counts["T"] != arguments.cycles:
        fail(f"{counts['T']} clk lines traced, {arguments.cycles} asked for")
    if counts["T"] == 0 or counts["R"] == 0:
        fail("a trace holds no clk or no ring_clk lines")
    print(f"lockstep: no difference in {counts['T']} clk and {counts['R']} ring_clk lines ({golden_end})")


if __name__ == "__main__":
    main()
