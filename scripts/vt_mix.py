# ============================================================================
# vt_mix.py  Threshold flavour of placed cells by cell class
# ============================================================================
# Run as: openroad -python -exit scripts/vt_mix.py DB.odb [DB.odb ...]
# Exits 1 when a database is missing or holds no cells, or when a cell's
# flavour cannot be read.

import os
import re
import sys

import odb

FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
CLOCK_PORTS = ("clk", "pclk", "tck")
CLASSES = ("flops", "latches", "clock gates", "clock tree", "hold buffers", "port buffers", "logic")

# Cell classes, each taken before the ones below it
# physical: no signal or clock pin (taps, fill, decap), left out
# macros: SRAMs and slices, left out
# clock gates: ICG*
# clock tree: buffer or inverter reached from clk, pclk or tck through
#   buffers, inverters and clock gates, the tree's dummy loads included
# latches: DLL* and DHL*, the lockup latches
# flops: DFF* and SDF*
# hold buffers: named hold<n> by repair_timing
# port buffers: named input<n> or output<n> by buffer_ports
# logic: every other cell
BUFFER = re.compile(r"(BUF|INV|CKINVDC|HB\d)")
CLOCK_GATE = re.compile(r"ICG")
LATCH = re.compile(r"(DLL|DHL)")
FLOP = re.compile(r"(DFF|SDF)")
HOLD_BUFFER = re.compile(r"hold\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")


def flavour(master_name):
    for suffix, name in FLAVOURS.items():
        if master_name.endswith(suffix):
            return name
    return None


def physical(master):
    return not any(term.getSigType() in ("SIGNAL", "CLOCK") for term in master.getMTerms())


# Clock network
# Instances are walked net by net from the clock ports and stop at any cell
# that is not a buffer, inverter or clock gate.
def clock_tree(block):
    nets = [port.getNet() for port in block.getBTerms() if port.getName() in CLOCK_PORTS and port.getNet()]
    seen = set()
    tree = set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for pin in net.getITerms():
            if pin.getIoType() != "INPUT":
                continue
            inst = pin.getInst()
            master_name = inst.getMaster().getName()
            if not (BUFFER.match(master_name) or CLOCK_GATE.match(master_name)):
                continue
            tree.add(inst.getId())
            for output in inst.getITerms():
                if output.getIoType() == "OUTPUT" and output.getNet():
                    nets.append(output.getNet())
    return tree


def cell_class(inst, tree):
    name = inst.getName()
    master_name = inst.getMaster().getName()
    if CLOCK_GATE.match(master_name):
        return "clock gates"
    if inst.getId() in tree:
        return "clock tree"
    if LATCH.match(master_name):
        return "latches"
    if FLOP.match(master_name):
        return "flops"
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    return "logic"


def survey(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron() ** 2
    tree = clock_tree(block)

    counts = {name: {vt: 0 for vt in FLAVOURS.values()} for name in CLASSES}
    areas = {name: {vt: 0.0 for vt in FLAVOURS.values()} for name in CLASSES}
    left_out = {"physical": 0, "macros": 0}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if physical(master):
            left_out["physical"] += 1
            continue
        if master.isBlock():
            left_out["macros"] += 1
            continue
        vt = flavour(master.getName())
        if vt is None:
            unknown.append(master.getName())
            continue
        name = cell_class(inst, tree)
        counts[name][vt] += 1
        areas[name][vt] += master.getWidth() * master.getHeight() / microns
    return block.getName(), counts, areas, left_out, unknown


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


failed = 0
paths = [argument for argument in sys.argv[1:] if argument.endswith(".odb")]
if not paths:
    print("FAIL no database given")
    sys.exit(1)

for path in paths:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"FAIL missing {path}")
        failed += 1
        continue
    design, counts, areas, left_out, unknown = survey(path)
    total = sum(sum(row.values()) for row in counts.values())
    if total == 0 or unknown:
        print(f"FAIL {path}: {total} cells read, {len(unknown)} of unknown flavour"
              + (f", e.g. {unknown[0]}" if unknown else ""))
        failed += 1
        continue

    print(f"VTMIX {design} {path}")
    print(f"{'class':14} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'LVT%':>6} {'RVT%':>6} {'SLVT%':>6}"
          f" {'area_um2':>10} {'LVT_area%':>10} {'RVT_area%':>10} {'SLVT_area%':>10}")
    rows = [(name, counts[name], areas[name]) for name in CLASSES]
    rows.append(("all", {vt: sum(counts[name][vt] for name in CLASSES) for vt in FLAVOURS.values()},
                 {vt: sum(areas[name][vt] for name in CLASSES) for vt in FLAVOURS.values()}))
    for name, count, area in rows:
        cells = sum(count.values())
        whole = sum(area.values())
        print(f"{name:14} {cells:7d}" + "".join(f" {count[vt]:7d}" for vt in ("LVT", "RVT", "SLVT"))
              + "".join(f" {percent(count[vt], cells):6.1f}" for vt in ("LVT", "RVT", "SLVT"))
              + f" {whole:10.2f}" + "".join(f" {percent(area[vt], whole):10.1f}" for vt in ("LVT", "RVT", "SLVT")))
    print(f"left out: {left_out['physical']} physical cells, {left_out['macros']} macros")
    print(f"VTMIX DONE {design}")

sys.exit(1 if failed else 0)
