# ============================================================================
# chain_map.py  Unit scan chain map from the stitched netlists
# ============================================================================
# Run as: python3 chain_map.py --slice-map MAP --slice-netlist V --top-map MAP
#                              --top-netlist V --lef LEF... --out FILE
# Exits 1, writing nothing, when the maps and the netlists disagree.

import argparse
import re
import sys
from collections import Counter

SLICES = 8
SLICE_CHAINS = 8
TOP_CHAINS = range(64, 68)
SLICE_INSTANCE = "g_slice[{}].u_slice"
SCAN_DOMAINS = ("clk", "pclk")

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] (\S+) (\d+)$")
FLOP = re.compile(r"^(ASYNC_)?S?DFF|^SDF[HL]")
SCAN_FLOP = re.compile(r"^SDF[HL]")
ASYNC_FLOP = re.compile(r"^(DFFASR|ASYNC_)")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")

errors = []


def fail(message):
    print(f"chain_map: {message}", file=sys.stderr)
    sys.exit(1)


def error(message):
    errors.append(message)


def plain(name):
    return name.strip().lstrip("\\").strip()


# ----------------------------------------------------------------------------
# Cell pin directions
# ----------------------------------------------------------------------------

def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as problem:
            fail(f"cannot read LEF {path}: {problem.strerror}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = pin = None
    if not outputs:
        fail("no macros in the LEF files")
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.module = None
        try:
            text = open(path).read()
        except OSError as problem:
            fail(f"cannot read netlist {path}: {problem.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        for statement in text.split(";"):
            self.statement(statement)
        if self.module is None or not self.cells:
            fail(f"no module with cells in {path}")

    def statement(self, statement):
        words = statement.split()
        if not words or words[0] in ("wire", "endmodule"):
            return
        if words[0] == "module":
            self.module_header(statement)
            return
        if words[0] == "assign":
            fail(f"{self.path}: assign statements are not read: {statement.strip()[:80]}")
        declaration = DECLARATION.match(statement.replace("\n", " "))
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                self.ports[plain(name)] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{plain(name)}[{bit}]"] = direction
            return
        instance = STATEMENT.match(statement)
        if not instance:
            fail(f"{self.path}: unparsed statement: {statement.strip()[:80]}")
        master, name, body = instance.group(1), plain(instance.group(2)), instance.group(3)
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [plain(net) for net in expression[1:-1].split(",")]
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            elif expression:
                pins[pin] = plain(expression)
        self.cells[name] = master
        self.pins[name] = pins
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((name, pin))

    def module_header(self, statement):
        match = re.match(r"\s*module\s+(\S+?)\s*\(", statement)
        if match:
            self.module = match.group(1)


class Design:
    """Drivers and backward traces within one netlist."""

    def __init__(self, netlist, outputs, blocks):
        self.netlist = netlist
        self.outputs = outputs
        self.blocks = blocks
        self.clock_roots = {}

    def output_pins(self, master):
        if master in self.blocks:
            return self.blocks[master]
        if master not in self.outputs:
            fail(f"{self.netlist.path}: cell {master} is in no LEF file")
        return self.outputs[master]

    def driver(self, net):
        if self.netlist.ports.get(net) == "input":
            return ("port", net, None)
        found = [(cell, pin) for cell, pin in self.netlist.loads.get(net, [])
                 if re.sub(r"\[\d+\]$", "", pin) in self.output_pins(self.netlist.cells[cell])]
        if len(found) != 1:
            return None
        cell, pin = found[0]
        return ("cell", cell, pin)

    def trace(self, cell, pin):
        """Source of a data pin through buffers and inverters, and the inversions passed."""
        net = self.netlist.pins[cell].get(pin)
        inversions = 0
        for _ in range(64):
            if net is None:
                return None, inversions
            source = self.driver(net)
            if source is None or source[0] == "port":
                return source, inversions
            master = self.netlist.cells[source[1]]
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.netlist.pins[source[1]].get("A")
                continue
            return source, inversions
        return None, inversions

    def clock_root(self, cell, pin="CLK"):
        """Port that clocks a cell, through buffers, inverters and clock gates."""
        net = self.netlist.pins[cell].get(pin)
        seen = []
        root = "unknown"
        for _ in range(64):
            if net is None:
                break
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            seen.append(net)
            source = self.driver(net)
            if source is None:
                break
            if source[0] == "port":
                root = source[1]
                break
            master = self.netlist.cells[source[1]]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.netlist.pins[source[1]].get("A")
            elif CLOCK_GATE.match(master):
                net = self.netlist.pins[source[1]].get("CLK")
            else:
                break
        for net in seen:
            self.clock_roots[net] = root
        return root


# ----------------------------------------------------------------------------
# Flow chain maps
# ----------------------------------------------------------------------------

def read_map(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as problem:
        fail(f"cannot read chain map {path}: {problem.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        header = HEADER.match(line)
        if header:
            index, port, clock, length = header.groups()
            if index != port:
                fail(f"{path}:{number}: chain {index} starts at scan_in[{port}]")
            current = int(index)
            if current in chains:
                fail(f"{path}:{number}: chain {current} given twice")
            chains[current] = {"clock": clock, "length": int(length), "flops": [], "elements": []}
        elif line.startswith("  latch ") and current is not None:
            name = plain(line.strip()[len("latch "):].replace("\\", ""))
            chains[current]["elements"].append(("latch", name))
        elif line.startswith("  ") and current is not None:
            name = plain(line.strip().replace("\\", ""))
            chains[current]["flops"].append(name)
            chains[current]["elements"].append(("flop", name))
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    return chains


# ----------------------------------------------------------------------------
# Chain checks in one netlist
# ----------------------------------------------------------------------------

def check_chain(design, level, index, chain, start, end):
    """Follows the stitched order through the netlist, returning inversions.
    A lockup latch in the list passes its D to its Q without inversion."""
    inversions = 0
    for kind, name in chain["elements"]:
        master = design.netlist.cells.get(name)
        if master is None:
            error(f"{level} chain {index}: {name} is not in {design.netlist.path}")
            return None
        if kind == "flop" and not SCAN_FLOP.match(master):
            error(f"{level} chain {index}: {name} is a {master}, not a scan flop")
            return None
        if kind == "latch" and not LATCH.match(master):
            error(f"{level} chain {index}: {name} is a {master}, not a latch")
            return None

    expected = ("port", start, None)
    position = 0
    for kind, name in chain["elements"]:
        if kind == "latch":
            source, passed = design.trace(name, "D")
            if source != expected:
                error(f"{level} chain {index}: D of lockup latch {name} comes from "
                      f"{describe(source)}, not {describe(expected)}")
            inversions += passed
            expected = ("cell", name, "Q")
            continue
        position += 1
        source, passed = design.trace(name, "SI")
        if source != expected:
            error(f"{level} chain {index}: SI of flop {position} ({name}) comes from "
                  f"{describe(source)}, not {describe(expected)}")
        inversions += passed + 1
        expected = ("cell", name, "QN")

    source, passed = end
    if source != expected:
        error(f"{level} chain {index}: the chain end is reached from {describe(source)}, "
              f"not {describe(expected)}")
    return inversions + passed


def describe(source):
    if source is None:
        return "no single driver"
    if source[0] == "port":
        return f"port {source[1]}"
    return f"{source[1]}/{source[2]}"


def slice_exit(design, index):
    """Lockup latch that drives slice scan_out[index], and what reaches its D."""
    source, passed = port_source(design, f"scan_out[{index}]")
    if source is None or source[0] != "cell" or not LATCH.match(design.netlist.cells[source[1]]):
        error(f"slice scan_out[{index}] is driven by {describe(source)}, not a lockup latch")
        return None, (None, 0), 0
    return source[1], design.trace(source[1], "D"), passed


def port_source(design, port):
    drivers = [(cell, pin) for cell, pin in design.netlist.loads.get(port, [])
               if pin in design.output_pins(design.netlist.cells[cell])]
    if len(drivers) != 1:
        return None, 0
    cell, pin = drivers[0]
    master = design.netlist.cells[cell]
    if BUFFER.match(master) or INVERTER.match(master):
        source, passed = design.trace(cell, "A")
        return source, passed + (1 if INVERTER.match(master) else 0)
    return ("cell", cell, pin), 0


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-map", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-map", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    outputs = read_lef_outputs(arguments.lef)
    slice_chains = read_map(arguments.slice_map)
    top_chains = read_map(arguments.top_map)
    if sorted(slice_chains) != list(range(SLICE_CHAINS)):
        fail(f"slice map holds chains {sorted(slice_chains)}, not 0 to {SLICE_CHAINS - 1}")
    if sorted(top_chains) != list(TOP_CHAINS):
        fail(f"top map holds chains {sorted(top_chains)}, not {TOP_CHAINS[0]} to {TOP_CHAINS[-1]}")

    slice_netlist = Netlist(arguments.slice_netlist)
    top_netlist = Netlist(arguments.top_netlist)
    if slice_netlist.module != "tcu_slice" or top_netlist.module != "tcu":
        fail(f"netlists hold {slice_netlist.module} and {top_netlist.module}, not tcu_slice and tcu")
    slice_outputs = {re.sub(r"\[\d+\]$", "", port) for port, direction in slice_netlist.ports.items()
                     if direction == "output"}
    slice_design = Design(slice_netlist, outputs, {})
    top_design = Design(top_netlist, outputs, {"tcu_slice": slice_outputs})

    copies = [SLICE_INSTANCE.format(s) for s in range(SLICES)]
    for copy in copies:
        if top_netlist.cells.get(copy) != "tcu_slice":
            fail(f"{top_netlist.path} has no tcu_slice instance {copy}")

    # Clock of every flop and latch
    slice_clock = {}
    for copy in copies:
        root = top_design.clock_root(copy, "clk")
        slice_clock.setdefault(root, []).append(copy)
    if list(slice_clock) != ["clk"]:
        error(f"slice clk pins are clocked from {sorted(slice_clock)}, not from clk alone")
    slice_roots = {cell: slice_design.clock_root(cell) for cell, master in slice_netlist.cells.items()
                   if FLOP.match(master) or LATCH.match(master)}
    top_roots = {cell: top_design.clock_root(cell) for cell, master in top_netlist.cells.items()
                 if FLOP.match(master) or LATCH.match(master)}

    def unit_clock(level, cell):
        if level == "slice":
            return "clk" if slice_roots.get(cell) == "clk" else "unknown"
        return top_roots.get(cell, "unknown")

    # Slice chains in the slice netlist
    slice_rows = {}
    for c in range(SLICE_CHAINS):
        latch, end, after_latch = slice_exit(slice_design, c)
        inversions = check_chain(slice_design, "slice", c, slice_chains[c], f"scan_in[{c}]", end)
        slice_rows[c] = {"latch": latch, "inversions": None if inversions is None else inversions + after_latch}

    # Unit chains
    rows = []
    for k in range(SLICES * SLICE_CHAINS):
        s, c = divmod(k, SLICE_CHAINS)
        copy = copies[s]
        chain = slice_chains[c]

        source, passed = top_design.trace(copy, f"scan_in[{c}]")
        if source != ("port", f"scan_in[{k}]", None):
            error(f"unit chain {k}: {copy}/scan_in[{c}] comes from {describe(source)}, not port scan_in[{k}]")
        entry_inversions = passed

        exit_source, exit_passed = port_source(top_design, f"scan_out[{k}]")
        exit_flop = exit_source[1] if exit_source and exit_source[0] == "cell" else None
        if exit_flop is None or not FLOP.match(top_netlist.cells[exit_flop]):
            error(f"unit chain {k}: scan_out[{k}] is driven by {describe(exit_source)}, not a flop")
            continue
        exit_pin = exit_source[2]
        exit_data = "SI" if SCAN_FLOP.match(top_netlist.cells[exit_flop]) else "D"
        source, passed = top_design.trace(exit_flop, exit_data)
        if source != ("cell", copy, f"scan_out[{c}]"):
            error(f"unit chain {k}: exit flop {exit_flop} is fed by {describe(source)}, "
                  f"not {copy}/scan_out[{c}]")
        inversions = slice_rows[c]["inversions"]
        if inversions is not None:
            inversions += entry_inversions + passed + (1 if exit_pin == "QN" else 0) + exit_passed

        latch = f"{copy}/{slice_rows[c]['latch']}"
        elements = [("flop", "clk", slice_netlist.cells[flop], f"{copy}/{flop}") for flop in chain["flops"]]
        elements.append(("latch", "clk", slice_netlist.cells.get(slice_rows[c]["latch"], "-"), latch))
        elements.append(("flop", unit_clock("top", exit_flop), top_netlist.cells[exit_flop], exit_flop))
        for flop in chain["flops"]:
            if slice_roots.get(flop) != chain["clock"]:
                error(f"unit chain {k}: {copy}/{flop} is clocked from {slice_roots.get(flop)}, "
                      f"its chain list says {chain['clock']}")
        rows.append({"index": k, "elements": elements, "inversions": inversions, "copy": copy,
                     "slice_chain": c})

    for k in TOP_CHAINS:
        chain = top_chains[k]
        end = port_source(top_design, f"scan_out[{k}]")
        inversions = check_chain(top_design, "top", k, chain, f"scan_in[{k}]", end)
        elements = [(kind, unit_clock("top", name), top_netlist.cells.get(name, "-"), name)
                    for kind, name in chain["elements"]]
        # The clocks of the flops, in order, are those that the header lists
        flop_clocks = []
        for kind, clock, _, name in elements:
            if kind == "flop" and (not flop_clocks or flop_clocks[-1] != clock):
                flop_clocks.append(clock)
        # A lockup latch runs on the clock of the flop before it
        for before, element in zip(elements, elements[1:]):
            if element[0] == "latch" and (before[0] != "flop" or before[1] != element[1]):
                error(f"unit chain {k}: lockup latch {element[3]} is clocked from {element[1]}, "
                      f"the flop before it from {before[1]}")
        if ",".join(flop_clocks) != chain["clock"]:
            error(f"unit chain {k}: its flops are clocked from {','.join(flop_clocks)} in order, "
                  f"its chain list says {chain['clock']}")
        rows.append({"index": k, "elements": elements, "inversions": inversions, "copy": None,
                     "slice_chain": None})

    # Domains, lockup latches and crossings
    for row in rows:
        segments = []
        for kind, clock, _, _ in row["elements"]:
            if kind == "latch":
                segments.append(["latch", 0])
            elif segments and segments[-1][0] == clock:
                segments[-1][1] += 1
            else:
                if segments and segments[-1][0] != "latch":
                    error(f"unit chain {row['index']}: passes from {segments[-1][0]} to {clock} "
                          f"without a lockup latch")
                segments.append([clock, 1])
        row["domains"] = ",".join(name if name == "latch" else f"{name}:{count}" for name, count in segments)
        for kind, clock, _, instance in row["elements"]:
            if kind == "flop" and clock not in SCAN_DOMAINS:
                error(f"unit chain {row['index']}: {instance} is clocked from {clock}")

    # Lengths against the flops of the netlist
    # Flops with an asynchronous set or reset (the reset synchronizers) have
    # no scan version in the kit and are bypassed in test mode, so they are
    # counted apart, as are the TAP's flops.
    flops = Counter()
    for level, netlist, roots, copies_of_level in (("top", top_netlist, top_roots, 1),
                                                   ("slice", slice_netlist, slice_roots, SLICES)):
        for cell, master in netlist.cells.items():
            if FLOP.match(master):
                clock = unit_clock(level, cell)
                flops[(clock, bool(ASYNC_FLOP.match(master)))] += copies_of_level
    scan_domain_flops = sum(flops[(clock, False)] for clock in SCAN_DOMAINS)
    chained = [instance for row in rows for kind, _, _, instance in row["elements"] if kind == "flop"]
    if len(chained) != scan_domain_flops:
        error(f"chain lengths add up to {len(chained)} flops, the netlists hold {scan_domain_flops} "
              f"flops on {' and '.join(SCAN_DOMAINS)} without an asynchronous set or reset")
    repeated = [instance for instance, count in Counter(chained).items() if count > 1]
    if repeated:
        error(f"{len(repeated)} flops stand in more than one chain place, first {repeated[0]}")
    strays = sorted(clock for clock, _ in flops if clock not in SCAN_DOMAINS + ("tck",))
    if strays:
        error(f"flops clocked from {', '.join(strays)}")

    if errors:
        for message in errors:
            print(f"chain_map: {message}", file=sys.stderr)
        print(f"chain_map: FAIL, {len(errors)} errors", file=sys.stderr)
        sys.exit(1)

    write_map(arguments, rows, flops)
    lengths = [len([e for e in row["elements"] if e[0] == "flop"]) for row in rows]
    print(f"chain_map: {len(rows)} chains, {sum(lengths)} flops, lengths {min(lengths)} to "
          f"{max(lengths)}, mean {sum(lengths) / len(lengths):.1f}; {flop_summary(flops)}")


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def flop_summary(flops):
    scanned = ", ".join(f"{clock} {flops[(clock, False)]}" for clock in SCAN_DOMAINS)
    synchronizers = sum(flops[(clock, True)] for clock in SCAN_DOMAINS)
    tck = flops[("tck", False)] + flops[("tck", True)]
    return (f"Flops on {scanned}, not scanned: {synchronizers} reset synchronizer flops "
            f"on clk and pclk and {tck} on tck")


def write_map(arguments, rows, flops):
    lines = [
        "# chain_map.txt  Scan chains of the unit tcu",
        "# Generated by scripts/chain_map.py from",
        f"#   {arguments.slice_map}",
        f"#   {arguments.slice_netlist}",
        f"#   {arguments.top_map}",
        f"#   {arguments.top_netlist}",
        f"# {flop_summary(flops)}",
        "",
    ]

    summary = [("#chain", "index", "scan_in", "scan_out", "flops", "inverted", "domains",
                "lockup_latches", "first_flop", "last_flop")]
    for row in rows:
        flops = [element for element in row["elements"] if element[0] == "flop"]
        latches = [element[3] for element in row["elements"] if element[0] == "latch"]
        summary.append(("chain", row["index"], f"scan_in[{row['index']}]", f"scan_out[{row['index']}]",
                        len(flops), row["inversions"] % 2, row["domains"], ",".join(latches) or "-",
                        flops[0][3], flops[-1][3]))
    lines += table(summary) + [""]

    copies = [("#slice", "copy", "slice_chain", "unit_chain", "flops", "lockup_latch", "first_flop",
               "last_flop")]
    for row in rows:
        if row["copy"] is None:
            continue
        flops = [element for element in row["elements"] if element[0] == "flop"][:-1]
        latch = [element[3] for element in row["elements"] if element[0] == "latch"][0]
        copies.append(("slice", row["copy"], row["slice_chain"], row["index"], len(flops), latch,
                       flops[0][3], flops[-1][3]))
    lines += table(copies) + [""]

    order = [("#kind", "chain", "position", "clock", "cell", "instance")]
    for row in rows:
        position = 0
        for kind, clock, master, instance in row["elements"]:
            position += 1 if kind == "flop" else 0
            order.append((kind, row["index"], position, clock, master, instance))
    lines += table(order)

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
