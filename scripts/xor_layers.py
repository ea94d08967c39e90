import collections
import json
import os
import selectors
import struct
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

TOP_CELL = "gavdos_lin"
LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# LAYER CLASSES
# Wires and vias from Metal1 up may differ in a metal-only revision, on every
# datatype (drawing, pin, text, res, fill, slit).
METAL_STACK = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}

# Below Metal1: the front-end layers, Cont and the markers that the standard
# cells and SRAMs draw. nSD is listed although the cells leave it to be derived.
# A kit layer in neither list is held as well (class "held"), so that a layer
# new to the layout, MIM and Passiv included, fails the check rather than
# passing it.
FRONT_END = {
    "Activ", "GatPoly", "Cont", "NWell", "pSD", "nSD",
    "TEXT", "Recog", "DigiBnd", "SRAM", "prBoundary",
}


class Failure(Exception):
    pass


def setting(name):
    value = globals().get(name)
    if not value:
        raise Failure(f"-rd {name}=... is not given")
    return value


def read_layer_names():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise Failure("PDK_ROOT is not set")
    path = os.path.join(kit, LAYER_TABLE)
    if not os.path.isfile(path):
        raise Failure(f"missing layer table {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.strip().split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name.strip()
    if not names:
        raise Failure(f"no layers read from {path}")
    return names


def layer_class(name):
    if name is None:
        return "unnamed"
    base = name.split(".")[0]
    if base in METAL_STACK:
        return "metal"
    return "front" if base in FRONT_END else "held"


def read_top(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(TOP_CELL)
    if top is None:
        raise Failure(f"{path} has no cell {TOP_CELL}")
    return layout, top


# Walking the whole tree for texts takes about half a second a layer, so
# layers that hold no text in any cell are left out of that walk.
def layers_with_texts(layout):
    found = set()
    for index in layout.layer_indexes():
        for cell in range(layout.cells()):
            if next(iter(layout.cell(cell).shapes(index).each(pya.Shapes.STexts)), None) is not None:
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
                break
    return found


# WORKERS
# Each worker process compares one layer at a time with its own deep shape
# store on one thread. The store's own threads gave no gain on this block
# because the top cell holds most of the work, so layers run side by side
# instead, one process for each of the requested threads.
sides = []
store = None
TASK = struct.Struct("<ii")


def text_positions(layout, top, index):
    positions = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        positions[(text.string, text.x, text.y)] += 1
    return positions


def compare_layer(key):
    global store
    if store is None:
        store = pya.DeepShapeStore()
        store.threads = 1

    regions, texts = [], []
    for layout, top, text_keys in sides:
        index = layout.find_layer(*key)
        regions.append(None if index is None else pya.Region(top.begin_shapes_rec(index), store))
        texts.append(text_positions(layout, top, index) if key in text_keys else collections.Counter())

    if regions[0] is None or regions[1] is None:
        difference = regions[1] if regions[0] is None else regions[0]
    else:
        difference = regions[0] ^ regions[1]
    shapes, area = 0, 0
    if not difference.is_empty():
        flat = pya.Region()
        flat.insert(difference)
        flat.merge()
        shapes, area = flat.count(), flat.area()
    moved_texts = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return key, shapes, area, moved_texts


def work(tasks, results):
    status = 0
    try:
        while True:
            record = os.read(tasks, TASK.size)
            if not record:
                break
            key, shapes, area, moved_texts = compare_layer(TASK.unpack(record))
            os.write(results, (json.dumps([*key, shapes, area, moved_texts]) + "\n").encode())
    except BaseException as error:
        os.write(2, f"worker {os.getpid()}: {type(error).__name__}: {error}\n".encode())
        status = 1
    os._exit(status)


# The task list is written into one pipe and its write end closed before the
# fork, so every worker sees the end of it. A process pool was tried first and
# hung in its shutdown after a worker was killed.
def compare_all(order, count):
    tasks, writer = os.pipe()
    for key in order:
        os.write(writer, TASK.pack(*key))
    os.close(writer)

    sys.stdout.flush()
    selector = selectors.DefaultSelector()
    children = {}
    for _ in range(min(count, len(order))):
        reader, results = os.pipe()
        pid = os.fork()
        if pid == 0:
            os.close(reader)
            work(tasks, results)
        os.close(results)
        children[pid] = reader
        selector.register(reader, selectors.EVENT_READ, pid)
    os.close(tasks)

    received = {pid: b"" for pid in children}
    while selector.get_map():
        for event, _ in selector.select():
            data = os.read(event.fd, 65536)
            if data:
                received[event.data] += data
            else:
                selector.unregister(event.fd)
                os.close(event.fd)

    compared, failed = {}, []
    for pid in children:
        _, status = os.waitpid(pid, 0)
        code = os.waitstatus_to_exitcode(status)
        if code:
            failed.append(f"worker {pid} ended with {'signal ' + str(-code) if code < 0 else 'exit ' + str(code)}")
        for line in received[pid].decode().splitlines():
            layer, datatype, shapes, area, moved_texts = json.loads(line)
            compared[(layer, datatype)] = (shapes, area, moved_texts)
    if failed:
        raise Failure(", ".join(failed))
    return compared


# REPORT
def table(rows, dbu):
    lines = [f"{'layer':<22} {'gds':>7}  {'class':<7} {'shapes':>8} {'area (um2)':>16} {'texts':>8}"]
    for (layer, datatype), name, kind, shapes, area, moved_texts in rows:
        lines.append(f"{name or '(unnamed)':<22} {f'{layer}/{datatype}':>7}  {kind:<7} "
                     f"{shapes:>8} {area * dbu * dbu:>16.6f} {moved_texts:>8}")
    return lines


def label(row):
    (layer, datatype), name = row[0], row[1]
    return f"{name or '(unnamed)'} {layer}/{datatype}"


def check():
    started = time.time()
    start, final = setting("start"), setting("final")
    workers = int(setting("threads"))
    if workers < 1:
        raise Failure(f"threads={workers} is not a positive count")
    names = read_layer_names()

    sides[:] = [(layout, top, layers_with_texts(layout)) for layout, top in (read_top(start), read_top(final))]
    dbu = sides[0][0].dbu
    if abs(sides[1][0].dbu - dbu) > 1e-12:
        raise Failure(f"database units differ: {dbu} and {sides[1][0].dbu} um")

    keys = set()
    weights = collections.Counter()
    for layout, _, _ in sides:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
            weights[(info.layer, info.datatype)] += sum(
                layout.cell(cell).shapes(index).size() for cell in range(layout.cells()))
    if not keys:
        raise Failure("no layers in either file")

    # Heaviest layers first, so that no worker is left with a long one at the end.
    # A layer with texts counts as 100,000 shapes more, because the SRAMs carry
    # up to a million flat texts on one layer.
    for _, _, text_keys in sides:
        for key in text_keys:
            weights[key] += 100000
    order = sorted(keys, key=lambda key: -weights[key])
    results = compare_all(order, workers)
    if set(results) != keys:
        raise Failure("some layers were not compared")

    rows = []
    for key in sorted(keys):
        name = names.get(key)
        rows.append((key, name, layer_class(name)) + results[key])
    elapsed = time.time() - started

    differ = [row for row in rows if row[3] or row[5]]
    held = [row for row in differ if row[2] in ("front", "held")]
    unnamed = [row for row in rows if row[1] is None]
    lines = [f"start: {start}", f"final: {final}", f"top cell: {TOP_CELL}, {workers} threads, deep mode", ""]
    lines += table(rows, dbu)
    lines += ["", f"run time: {elapsed:.1f} s",
              "layers that differ: " + (", ".join(label(row) for row in differ) or "none")]
    reasons = []
    if unnamed:
        reasons.append("layers not in the kit's layer table: " + ", ".join(label(row) for row in unnamed))
    if held:
        reasons.append("layers below Metal1 differ: " + ", ".join(label(row) for row in held))
    if reasons:
        lines.append("XOR FAIL: " + "; ".join(reasons))
    else:
        lines.append(f"XOR PASS: no layer below Metal1 differs ({len(rows)} layers compared, "
                     f"{len(differ)} differ on the metal stack)")
    return lines


# MAIN
# Every error ends in an XOR FAIL line, in the report when it can be written.
report_path = globals().get("report")
try:
    lines = check() if report_path else ["XOR FAIL: -rd report=... is not given"]
except Exception as error:
    reason = str(error) if isinstance(error, Failure) else f"crash: {type(error).__name__}: {error}"
    lines = [f"XOR FAIL: {reason}"]

print("\n".join(lines), flush=True)
if not report_path:
    sys.exit(1)
try:
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
except Exception as error:
    print(f"XOR FAIL: report not written: {error}", flush=True)
    sys.exit(1)
sys.exit(0 if lines[-1].startswith("XOR PASS") else 1)
