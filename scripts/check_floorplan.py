#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ============================================================================
"""Holds a placed level and its flow settings to the floorplan and scan targets.

The odb module comes with OpenROAD, so the script restarts itself under
'openroad -python' when plain python3 runs it."""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

# Targets of the specification and the floorplan
SLICE_UTILIZATION = 52.0
SLICE_UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_LIMIT = 70.0
SLICE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M8"
CHANNEL_LIMIT_UM = 10.0
SPINE_TARGET_UM = 32.0
SPINE_TOLERANCE_UM = 8.0
CHAIN_BALANCE = 1.05
SLICE_CHAINS = 8
SRAM_MASTER = "fakeram_256x128"
KEEPOUT_MIN_UM = 2.0
PORT_PIN_TRACKS = 5
PORT_WIRE_WIDTH_UM = 0.16
PORT_WIRE_SPACING_UM = 0.072
TOLERANCE_UM = 0.0005
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1

    # A check that cannot run is a failure, never a pass
    def skip(self, name, detail):
        print(f"FAIL {name}: not checked, {detail}")
        self.failed += 1


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


def read_config(path):
    """Variables set by 'export NAME = value' in a flow config.mk."""
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def scan_twin(block, master):
    """The SDFH master that replaces a DFFHQN flop in the scan swap."""
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
    if not match:
        return master
    twin = block.getDataBase().findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    return twin if twin else master


def is_physical_only(inst):
    name = inst.getMaster().getName()
    return name.startswith(("TAPCELL", "FILLER", "DECAP"))


def row_utilization(block):
    """Standard cell area over the area of the placement rows, tap and fill
    cells left out, in percent."""
    rows = sum(microns(block, row.getBBox().dx()) * microns(block, row.getBBox().dy())
               for row in block.getRows())
    used = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts()
               if not inst.getMaster().isBlock() and not is_physical_only(inst))
    return 100.0 * used / rows


def pin_sides(block, die):
    """{pin name: (edge, layer)} for every signal pin of the block."""
    x0, y0, x1, y1 = die
    sides = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                bx0, by0, bx1, by1 = box_um(block, box)
                if abs(by1 - y1) < 0.01:
                    edge = "north"
                elif abs(by0 - y0) < 0.01:
                    edge = "south"
                elif abs(bx0 - x0) < 0.01:
                    edge = "west"
                elif abs(bx1 - x1) < 0.01:
                    edge = "east"
                else:
                    edge = "inside"
                sides[term.getName()] = (edge, box.getTechLayer().getName())
        if term.getName() not in sides:
            sides[term.getName()] = ("unplaced", "")
    return sides


def pin_centres(block, edge_of):
    """{pin name: (x, y)} of the centre of each placed signal pin's first box."""
    centres = {}
    for term in block.getBTerms():
        if term.getName() not in edge_of:
            continue
        for pin in term.getBPins():
            boxes = pin.getBoxes()
            if boxes:
                x0, y0, x1, y1 = box_um(block, boxes[0])
                centres[term.getName()] = ((x0 + x1) / 2, (y0 + y1) / 2)
                break
    return centres


def bus_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def strap_spans(block, layer_name):
    """x spans of the supply wires on a vertical layer."""
    spans = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == layer_name:
                    spans.append((microns(block, wire.xMin()), microns(block, wire.xMax()),
                                  microns(block, wire.yMin()), microns(block, wire.yMax())))
    return spans


def track_pitch(block, layer_name):
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer) if layer else None
    if grid is not None and grid.getNumGridPatternsX() > 0:
        return microns(block, grid.getGridPatternX(0)[2])
    return microns(block, layer.getPitch()) if layer else 0.0


def check_port_pins(report, block, expected, sides, rows, grid_tracks):
    """Order, bands, pitch, grid and strap clearance of the north and south
    pins, and the wide M7 rule on their nets."""
    edges = {name: edge for name, edge, _ in expected if edge in ("north", "south") and sides[name][0] == edge}
    centres = pin_centres(block, edges)
    pitch = PORT_PIN_TRACKS * track_pitch(block, "M7")
    # The pin grid: grid_tracks of M7's own pitch from its track origin
    m7 = block.getDataBase().getTech().findLayer("M7")
    m7_grid = block.findTrackGrid(m7)
    if m7_grid is None or m7_grid.getNumGridPatternsX() == 0:
        report.skip("pin grid", "M7 has no tracks")
        grid_origin, grid_pitch = 0.0, 0.0
    else:
        grid_origin = microns(block, m7_grid.getGridPatternX(0)[0])
        grid_pitch = grid_tracks * microns(block, m7.getPitchX())
    straps = strap_spans(block, "M7")
    clearance = PORT_WIRE_WIDTH_UM / 2 + PORT_WIRE_SPACING_UM

    for edge in ("north", "south"):
        pins = sorted((centres[name][0], name) for name, side in edges.items() if side == edge)
        if len(pins) < 2 or pitch <= 0:
            report.check(f"{edge} pin pitch", False, f"{len(pins)} pins on the {edge} edge, M7 track pitch {pitch:.3f} um")
            continue
        steps = [(b[0] - a[0], a[1], b[1]) for a, b in zip(pins, pins[1:])]
        close = [step for step in steps if step[0] < pitch - TOLERANCE_UM]
        step, first, second = min(steps)
        report.check(f"{edge} pin pitch", not close,
                     f"{len(close)} of {len(steps)} steps under {pitch:.3f} um ({PORT_PIN_TRACKS} M7 tracks), "
                     f"closest {step:.3f} um between {first} and {second}")

        # Every pin centre on the pin grid, through which port_access.tcl puts
        # M7's tracks before routing
        if grid_pitch > 0:
            off_grid = [name for x, name in pins
                        if abs(((x - grid_origin + grid_pitch / 2) % grid_pitch) - grid_pitch / 2) > TOLERANCE_UM]
            report.check(f"{edge} pin grid", not off_grid,
                         f"{len(off_grid)} of {len(pins)} pin centres off the grid of {grid_tracks} M7 tracks "
                         f"({grid_pitch:.3f} um from x = {grid_origin:.3f} um)"
                         + (f", e.g. {off_grid[0]}" if off_grid else ""))

        # Straps that cross the slice row between this edge and the spine
        row_low, row_high = rows[edge]
        crossing = [(x0, x1) for x0, x1, y0, y1 in straps if y1 > row_low and y0 < row_high]
        on_strap = [name for x, name in pins
                    if any(x + clearance > x0 + TOLERANCE_UM and x - clearance < x1 - TOLERANCE_UM for x0, x1 in crossing)]
        report.check(f"{edge} pins off M7 straps", bool(crossing) and not on_strap,
                     f"{len(on_strap)} of {len(pins)} pins closer than {clearance:.3f} um to one of "
                     f"{len(crossing)} M7 straps" + (f", e.g. {on_strap[0]}" if on_strap else ""))

        # Each bus in bit order, in one band that no other pin enters and that
        # opens only to step over a strap. A gap is judged against the edge's
        # usual pitch, the median step, which may exceed the minimum.
        all_steps = sorted(b - a for (a, _), (b, _) in zip(pins, pins[1:]))
        edge_pitch = max(pitch, all_steps[len(all_steps) // 2]) if all_steps else pitch
        order = [name for _, name in pins]
        buses = {}
        for name in order:
            bus, bit = bus_bit(name)
            if bit is not None:
                buses.setdefault(bus, []).append((bit, name))
        for bus, bits in sorted(buses.items()):
            if len(bits) < 2:
                continue
            names = [name for _, name in sorted(bits)]
            places = [order.index(name) for name in names]
            rising = places[1] > places[0]
            turned = [names[i + 1] for i in range(len(places) - 1) if (places[i + 1] > places[i]) != rising]
            low, high = min(places), max(places)
            strangers = [name for name in order[low:high + 1] if bus_bit(name)[0] != bus]
            xs = [centres[name][0] for name in order[low:high + 1]]
            gaps = [(a, b) for a, b in zip(xs, xs[1:])
                    if b - a > 2 * edge_pitch + TOLERANCE_UM and not any(x0 > a and x1 < b for x0, x1 in crossing)]
            detail = "bits in order" if not turned else f"bits out of order at {turned[0]}"
            detail += f", band of {xs[-1] - xs[0]:.2f} um from x = {xs[0]:.2f} um"
            detail += f", {len(strangers)} other pins inside" + (f" (e.g. {strangers[0]})" if strangers else "")
            detail += f", {len(gaps)} gaps wider than two pitches with no strap" + (f" (at x = {gaps[0][0]:.2f} um)" if gaps else "")
            report.check(f"{edge} bus {bus}", not turned and not strangers and not gaps, detail)

    # Wide M7 rule, judged by its M7 width and spacing whatever its name
    m7 = block.getDataBase().getTech().findLayer("M7")
    good, missing, wrong, seen = 0, [], [], {}
    ports = sorted(name for name, edge, _ in expected if edge in ("north", "south"))
    for name in ports:
        net = block.findBTerm(name).getNet()
        rule = net.getNonDefaultRule() if net is not None else None
        if rule is None:
            missing.append(name)
            continue
        layer_rule = rule.getLayerRule(m7) if m7 else None
        width = microns(block, layer_rule.getWidth()) if layer_rule else 0.0
        # The layer's spacing table may ask more beside a wide wire than the rule names
        spacing = microns(block, max(layer_rule.getSpacing(), m7.getSpacing(layer_rule.getWidth()))) if layer_rule else 0.0
        seen[rule.getName()] = (width, spacing)
        if abs(width - PORT_WIRE_WIDTH_UM) <= TOLERANCE_UM and spacing >= PORT_WIRE_SPACING_UM - TOLERANCE_UM:
            good += 1
        else:
            wrong.append(name)
    rules = ", ".join(f"{name} M7 {width:.3f}/{spacing:.3f} um" for name, (width, spacing) in sorted(seen.items()))
    detail = (f"{good} of {len(ports)} north and south port nets carry an M7 rule of {PORT_WIRE_WIDTH_UM:.3f} um "
              f"at {PORT_WIRE_SPACING_UM:.3f} um spacing or more")
    if missing:
        detail += f", {len(missing)} without a rule (e.g. {missing[0]})"
    if wrong:
        detail += f", {len(wrong)} on another rule (e.g. {wrong[0]})"
    report.check("port net rule", bool(ports) and good == len(ports), detail + (f"; rules: {rules}" if rules else ""))


def supply_pin_layers(block):
    layers = set()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    layers.add(box.getTechLayer().getName())
    return layers


def pin_edge_of_macro(block, inst):
    """Side of the placed macro on which its signal pins lie."""
    x0, y0, x1, y1 = box_um(block, inst.getBBox())
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        bx0, _, bx1, _ = box_um(block, iterm.getBBox())
        xs.append((bx0 + bx1) / 2)
    if not xs:
        return "none"
    mean = sum(xs) / len(xs)
    if abs(mean - x0) < 0.5:
        return "west"
    if abs(mean - x1) < 0.5:
        return "east"
    return "inside"


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def forward_nets(net, depth=8):
    """The net and every net it reaches through buffers and inverters."""
    found = [net]
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                    following.extend(output.getNet() for output in inst.getITerms()
                                     if output.isOutputSignal() and output.getNet() is not None)
        found.extend(following)
        frontier = following
    return found


def slice_chain_links(block):
    """Number of unit chains 8s+c that run from scan_in through slice s's
    scan_in[c], and from its scan_out[c] through one exit flop to scan_out."""
    slices = {}
    for inst in block.getInsts():
        match = re.search(r"g_slice\\?\[(\d+)\\?\]", inst.getName())
        if match and inst.getMaster().isBlock():
            slices[int(match.group(1))] = inst
    linked = 0
    for index in range(8 * len(slices)):
        part, chain = slices.get(index // 8), index % 8
        entry = block.findBTerm(f"scan_in[{index}]")
        leave = block.findBTerm(f"scan_out[{index}]")
        if part is None or entry is None or leave is None or entry.getNet() is None:
            continue
        inside = part.findITerm(f"scan_in[{chain}]")
        outside = part.findITerm(f"scan_out[{chain}]")
        if inside is None or outside is None or outside.getNet() is None:
            continue
        if not any(inside.getNet() == net for net in forward_nets(entry.getNet())):
            continue
        exit_nets = []
        for net in forward_nets(outside.getNet()):
            for iterm in net.getITerms():
                if iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().getName().startswith("DFF"):
                    output = iterm.getInst().findITerm("QN") or iterm.getInst().findITerm("Q")
                    if output.getNet() is not None:
                        exit_nets.extend(forward_nets(output.getNet()))
        if any(leave.getNet() == net for net in exit_nets):
            linked += 1
    return linked, 8 * len(slices)


def reaches_exit(net):
    """Whether a net reaches a lockup latch's D pin or a scan_out port,
    directly or through buffers and inverters."""
    frontier = [net]
    for _ in range(8):
        following = []
        for current in frontier:
            if any(term.getName().startswith("scan_out") for term in current.getBTerms()):
                return True
            for iterm in current.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "D" and master.startswith("DLL"):
                    return True
                if iterm.isInputSignal() and master.startswith(("BUF", "INV", "HB")):
                    following.extend(output.getNet() for output in inst.getITerms()
                                     if output.isOutputSignal() and output.getNet() is not None)
        frontier = following
    return False


def next_scan_input(net, seen):
    """The SI pin that a net reaches directly or through buffers, inverters
    and a lockup latch between clocks (its D to its Q)."""
    frontier = [net]
    for _ in range(8):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI" and inst.getName() not in seen:
                    return inst
                master = inst.getMaster().getName()
                through_latch = iterm.getMTerm().getName() == "D" and re.match(r"^D[HL]Lx", master)
                if iterm.isInputSignal() and (master.startswith(("BUF", "INV", "HB")) or through_latch):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            following.append(output.getNet())
        frontier = following
    return None


def trace_chains(block):
    """{scan_in pin: (length, ends at a lockup latch or scan_out)}, or None
    before the swap."""
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if not flops:
        return None
    lengths = {}
    for term in block.getBTerms():
        name = term.getName()
        if not name.startswith("scan_in"):
            continue
        net = term.getNet()
        length = 0
        seen = set()
        ends = False
        while net is not None:
            successor = next_scan_input(net, seen)
            if successor is None:
                ends = length > 0 and reaches_exit(net)
                break
            seen.add(successor.getName())
            length += 1
            output = successor.findITerm("QN") or successor.findITerm("Q")
            net = output.getNet() if output else None
        lengths[name] = (length, ends)
    return lengths


def check_common(report, block, settings, level_top, slice_lengths=None, stage="place"):
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    report.check("routing layers", top_layer == level_top,
                 f"MAX_ROUTING_LAYER is {top_layer or 'unset'}, the level routes up to {level_top}")

    # Cells and chains are placed after the floorplan
    if stage == "floorplan":
        return

    placed = row_utilization(block)
    report.check("placed utilization", placed <= PLACED_UTILIZATION_LIMIT,
                 f"cells fill {placed:.1f}% of the rows, limit {PLACED_UTILIZATION_LIMIT:.0f}% for routing")

    unplaced = [inst.getName() for inst in block.getInsts()
                if inst.getPlacementStatus() in ("NONE", "UNPLACED")]
    report.check("instances placed", not unplaced,
                 f"{len(unplaced)} unplaced" + (f", e.g. {unplaced[0]}" if unplaced else ""))

    lengths = trace_chains(block)
    if lengths is None:
        report.skip("scan chains", "no scan flops in the netlist yet, chains not checked")
        return
    own = {name: value for name, value in lengths.items() if value[0] > 0}
    ended = sum(1 for _, ends in own.values() if ends)
    values = [length for length, _ in own.values()]
    if level_top == SLICE_TOP_LAYER:
        report.check("scan chains stitched",
                     len(lengths) == SLICE_CHAINS and len(own) == len(lengths) and ended == len(lengths),
                     f"{len(own)} of {len(lengths)} scan_in pins start a chain, "
                     f"{ended} end at a lockup latch or scan_out, {SLICE_CHAINS} wanted")
    else:
        linked, expected = slice_chain_links(block)
        report.check("scan chains stitched", linked == expected and len(own) + linked == len(lengths) and ended == len(own),
                     f"{linked} of {expected} slice chains linked through their exit flops, "
                     f"{len(own)} top chains of which {ended} end at scan_out, {len(lengths)} scan_in pins")
        if slice_lengths is None:
            report.skip("scan chain balance", "no slice database given (--slice-odb)")
            return
        values += [length + 1 for length in slice_lengths] * (linked // max(1, len(slice_lengths)))
    mean = sum(values) / len(values) if values else 0
    longest = max(values) if values else 0
    report.check("scan chain balance", bool(values) and longest <= CHAIN_BALANCE * mean,
                 f"longest {longest}, mean {mean:.1f} over {len(values)} chains, limit {CHAIN_BALANCE} x mean")


def check_slice(report, block, settings, synth_block):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())

    # Utilization of the synthesized netlist over the core
    if synth_block is not None:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = sum(area_um2(synth_block, scan_twin(synth_block, inst.getMaster()))
                   for inst in synth_block.getInsts())
        value = 100.0 * used / core_area
        report.check("slice utilization", abs(value - SLICE_UTILIZATION) <= SLICE_UTILIZATION_TOLERANCE,
                     f"{value:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                     f"from the synthesized netlist with scan flops, target {SLICE_UTILIZATION:.0f}%")
    else:
        report.skip("slice utilization", "no synthesized database given (--synth)")

    # SRAM places and orientation
    srams = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName() == SRAM_MASTER}
    wanted = {"u_sram_p": ("MY", "west", "east"), "u_sram_a": ("R0", "east", "west")}
    for copy, (orient, edge, faces) in wanted.items():
        found = [inst for name, inst in srams.items() if copy in name]
        if len(found) != 1:
            report.check(f"{copy} macro", False, f"{len(found)} {SRAM_MASTER} instances under {copy}")
            continue
        inst = found[0]
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        flush = abs(x0 - core[0]) < 0.01 if edge == "west" else abs(x1 - core[2]) < 0.01
        # The SRAM may stand up to one M4 pitch (48 nm) above the south core
        # edge, which puts its M4 pins on the tracks.
        south = -0.0005 < y0 - core[1] < 0.048
        report.check(f"{copy} place", flush and south and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"({x0:.3f}, {y0:.3f}) {inst.getPlacementStatus()}, wanted flush with the {edge} core edge, "
                     f"within 48 nm above the south one, fixed")
        report.check(f"{copy} orientation", inst.getOrient() == orient and pin_edge_of_macro(block, inst) == faces,
                     f"{inst.getOrient()}, pins on its {pin_edge_of_macro(block, inst)} side, wanted {orient} with pins facing {faces}")

        # Keep-outs: a soft blockage before the pin edge, and no cell in the halo
        pin_x = x1 if faces == "east" else x0
        covered = False
        for blockage in block.getBlockages():
            bx0, by0, bx1, by1 = box_um(block, blockage.getBBox())
            width = bx1 - bx0
            touches = abs(bx0 - pin_x) < 0.01 if faces == "east" else abs(bx1 - pin_x) < 0.01
            if blockage.isSoft() and touches and width >= KEEPOUT_MIN_UM and by0 <= y0 + 0.01 and by1 >= y1 - 0.01:
                covered = True
        report.check(f"{copy} pin keep-out", covered,
                     f"soft blockage of at least {KEEPOUT_MIN_UM} um along the pin edge at x = {pin_x:.2f}")
        # The rows stop short of the macro by the halo, so no legal cell can
        # enter it; global placement alone may still overlap it.
        halo = float(settings.get("MACRO_ROWS_HALO_X", "0") or 0)
        intruders = []
        for row in block.getRows():
            rx0, ry0, rx1, ry1 = box_um(block, row.getBBox())
            if rx1 > x0 - halo + 0.001 and rx0 < x1 + halo - 0.001 and ry1 > y0 - halo + 0.001 and ry0 < y1 + halo - 0.001:
                intruders.append(row.getName())
        report.check(f"{copy} halo", not intruders,
                     f"{len(intruders)} placement rows within {halo} um of the macro" + (f", e.g. {intruders[0]}" if intruders else ""))

    # Pins
    sides = pin_sides(block, die)
    wrong = sorted(name for name, (edge, _) in sides.items() if edge != "north")
    report.check("signal pin side", not wrong,
                 f"{len(sides) - len(wrong)} of {len(sides)} on the north edge" + (f", e.g. {wrong[0]} {sides[wrong[0]][0]}" if wrong else ""))
    high = sorted(name for name, (_, layer) in sides.items() if layer_index(layer) > layer_index(SLICE_TOP_LAYER))
    report.check("signal pin layers", not high, f"{len(high)} pins above {SLICE_TOP_LAYER}")
    supply = supply_pin_layers(block)
    report.check("supply pin layer", supply == {"M6"}, f"supply pins on {sorted(supply) or 'nothing'}, wanted M6")

    check_common(report, block, settings, SLICE_TOP_LAYER)


def check_top(report, block, settings, slice_lengths, stage):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("die aspect", abs(width / height - 2.0) <= 0.04, f"{width:.2f} x {height:.2f} um, ratio {width / height:.3f}")

    # Slice rows
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "tcu_slice"),
                    key=lambda inst: inst.getName())
    report.check("slice count", len(slices) == 8, f"{len(slices)} tcu_slice blocks")
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in slices}
    outside = [name for name, b in boxes.items()
               if b[0] < die[0] - TOLERANCE_UM or b[1] < die[1] - TOLERANCE_UM
               or b[2] > die[2] + TOLERANCE_UM or b[3] > die[3] + TOLERANCE_UM]
    report.check("slices in die", bool(boxes) and not outside,
                 f"{len(boxes) - len(outside)} of {len(boxes)} within the die" + (f", outside: {outside[0]}" if outside else ""))
    middle = (die[1] + die[3]) / 2
    south = sorted((b for b in boxes.values() if b[3] <= middle), key=lambda b: b[0])
    north = sorted((b for b in boxes.values() if b[1] >= middle), key=lambda b: b[0])
    report.check("slice rows", len(south) == 4 and len(north) == 4, f"{len(south)} south of the spine, {len(north)} north")
    wrong = [inst.getName() for inst in slices
             if inst.getOrient() != ("R0" if box_um(block, inst.getBBox())[3] <= middle else "MX")]
    report.check("slice orientation", not wrong, "south row R0, north row MX" + (f", wrong: {wrong[0]}" if wrong else ""))
    gaps = [b[0] - a[2] for row in (south, north) for a, b in zip(row, row[1:])]
    report.check("slice channels", bool(gaps) and max(gaps) <= CHANNEL_LIMIT_UM and min(gaps) >= 0,
                 f"from {min(gaps) if gaps else 0:.2f} to {max(gaps) if gaps else 0:.2f} um wide, limit {CHANNEL_LIMIT_UM} um")
    if not (south and north):
        report.skip("spine", "no slice row on one side of the die centre")
        report.skip("pin sides", "the slice rows are not known")
        check_common(report, block, settings, TOP_TOP_LAYER, slice_lengths, stage)
        return

    spine_low, spine_high = max(b[3] for b in south), min(b[1] for b in north)
    spine = spine_high - spine_low
    report.check("spine", abs(spine - SPINE_TARGET_UM) <= SPINE_TOLERANCE_UM, f"{spine:.2f} um high, about {SPINE_TARGET_UM} um planned")

    # Channels between the slices and along the west edge carry wires only
    channels = []
    for row in (south, north):
        low, high = min(b[1] for b in row), max(b[3] for b in row)
        bounds = [die[0]] + [x for b in row for x in (b[0], b[2])]
        channels += [(bounds[i], low, bounds[i + 1], high) for i in range(0, len(bounds) - 1, 2) if bounds[i + 1] > bounds[i]]

    def inside_channel(box):
        return any(box[0] < c[2] - TOLERANCE_UM and box[2] > c[0] + TOLERANCE_UM
                   and box[1] < c[3] - TOLERANCE_UM and box[3] > c[1] + TOLERANCE_UM for c in channels)

    # Before placement only fixed cells (taps) have their place; tie cells
    # wait at the core origin for the placer.
    placed = ("FIRM", "LOCKED", "COVER") if stage == "floorplan" else ("PLACED", "FIRM", "LOCKED", "COVER")
    cells = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getPlacementStatus() in placed
             and inside_channel(box_um(block, inst.getBBox()))]
    open_rows = [row.getName() for row in block.getRows() if inside_channel(box_um(block, row.getBBox()))]
    report.check("channel cells", not cells and not open_rows,
                 f"{len(cells)} {'fixed' if stage == 'floorplan' else 'placed'} cells and "
                 f"{len(open_rows)} placement rows in {len(channels)} channels"
                 + (f", e.g. {(cells or open_rows)[0]}" if cells or open_rows else ""))
    blocked = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    covered = sum(1 for row in (south, north) for a, b in zip(row, row[1:])
                  if any(box[0] <= a[2] + 0.01 and box[2] >= b[0] - 0.01 and box[1] <= a[1] + 0.01 and box[3] >= a[3] - 0.01
                         for box in blocked))
    report.check("channel blockages", covered == 6, f"{covered} of 6 channels between slices under a hard blockage")

    # Spine logic, once placed
    if stage == "place":
        stray = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or is_physical_only(inst):
                continue
            _, y0, _, y1 = box_um(block, inst.getBBox())
            if y0 < spine_low - 0.01 or y1 > spine_high + 0.01:
                stray.append(inst.getName())
        report.check("logic in spine", not stray,
                     f"{len(stray)} cells outside the spine" + (f", e.g. {stray[0]}" if stray else ""))

    # Pins
    sides = pin_sides(block, die)
    expected = []
    for name in sides:
        if name.startswith("probe_"):
            expected.append((name, "north", "M7"))
        elif name.startswith(("access0_", "access1_", "txn_", "abort_")) or name in ("clk", "rst_n"):
            expected.append((name, "south", "M7"))
        else:
            expected.append((name, "west", None))
    wrong = [(name, edge) for name, edge, layer in expected
             if sides[name][0] != edge or (layer and sides[name][1] != layer)]
    report.check("pin sides", bool(expected) and not wrong,
                 f"{len(expected) - len(wrong)} of {len(expected)} on their edge and layer"
                 + (f", e.g. {wrong[0][0]} wanted {wrong[0][1]}, found {sides[wrong[0][0]][0]}" if wrong else ""))
    rows = {"north": (min(b[1] for b in north), max(b[3] for b in north)),
            "south": (min(b[1] for b in south), max(b[3] for b in south))}
    check_port_pins(report, block, expected, sides, rows, int(settings.get("PORT_PIN_GRID", "1")))

    check_common(report, block, settings, TOP_TOP_LAYER, slice_lengths, stage)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["tcu_slice", "tcu"])
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--synth", help="synthesized database of the same run (1_synth.odb)")
    parser.add_argument("--slice-odb", help="placed slice, whose chains count in the unit's balance")
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place",
                        help="floorplan leaves out the checks of placed cells and chains (unit only)")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            status = subprocess.run(command).returncode
        except FileNotFoundError:
            print("FAIL inputs: openroad is not installed")
            status = 2
        # A crash inside openroad (an unreadable database) ends without a verdict
        if status not in (0, 1):
            print(f"FAIL check aborted: openroad exited with status {status}")
            print(f"check_floorplan {args.level}: FAIL (aborted)")
        sys.exit(status)

    if args.level == "tcu_slice" and args.stage != "place":
        parser.error("the slice is checked at placement only")

    for path in (args.odb, args.config) + tuple(path for path in (args.synth, args.slice_odb) if path):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} does not exist")
            print(f"check_floorplan {args.level}: FAIL (inputs missing)")
            sys.exit(1)

    # An unreadable database or a crash in a check fails the run
    report = Report()
    try:
        block = read_block(args.odb)
        synth_block = read_block(args.synth) if args.synth else None
        settings = read_config(args.config)
        if args.level == "tcu_slice":
            check_slice(report, block, settings, synth_block)
        else:
            slice_lengths = None
            if args.slice_odb:
                traced = trace_chains(read_block(args.slice_odb)) or {}
                slice_lengths = [length for length, _ in traced.values()]
            check_top(report, block, settings, slice_lengths, args.stage)
    except Exception as error:
        print(f"FAIL check aborted: {type(error).__name__}: {error}")
        report.failed += 1
    print(f"check_floorplan {args.level}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
