# ============================================================================
# mbist_sequence.py  TAP and APB MBIST sequences from the RTL
# ============================================================================
# Run as: python3 mbist_sequence.py --rtl DIR --tap FILE --apb FILE
# Exits 1, writing nothing, when a constant is missing from the RTL or the
# RTL no longer has the structure that the sequences rely on.

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Values that the RTL does not name
# ----------------------------------------------------------------------------

RESET_CYCLES = 3
MARGIN_CYCLES = 64
POLL_TRIES = 4
TAP_POLL_TCK = 32
APB_POLL_PCLK = 8
TRST_TCK = 2


def fail(message):
    print(f"mbist_sequence: {message}", file=sys.stderr)
    sys.exit(1)


class Source:
    def __init__(self, directory, name):
        self.name = name
        path = os.path.join(directory, name)
        try:
            text = open(path).read()
        except OSError as problem:
            fail(f"cannot read {path}: {problem.strerror}")
        text = re.sub(r"//[^\n]*", "", text)
        self.text = " ".join(text.split())

    def constant(self, name):
        match = re.search(r"localparam (?:logic )?(?:\[(\d+):0\] )?(?:int )?" + name + r" = ([^;]+);", self.text)
        if not match:
            fail(f"{self.name}: no localparam {name}")
        width = int(match.group(1)) + 1 if match.group(1) else None
        return width, number(self.name, name, match.group(2))

    def width(self, signal):
        match = re.search(r"logic \[(\d+):0\] " + re.escape(signal) + r"\b", self.text)
        if not match:
            fail(f"{self.name}: no vector {signal}")
        return int(match.group(1)) + 1

    def require(self, fragment):
        if " ".join(fragment.split()) not in self.text:
            fail(f"{self.name} no longer contains: {fragment}")


def number(file_name, name, literal):
    literal = literal.strip().replace("_", "")
    sized = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F]+)", literal)
    if sized:
        return int(sized.group(3), {"b": 2, "d": 10, "h": 16}[sized.group(2)])
    if re.fullmatch(r"\d+", literal):
        return int(literal)
    fail(f"{file_name}: {name} = {literal} is not a number")


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

def read_rtl(directory):
    tap = Source(directory, "jtag_tap.sv")
    crossing = Source(directory, "mbist_crossing.sv")
    control = Source(directory, "mbist_control.sv")
    engine = Source(directory, "mbist_engine.sv")
    csr = Source(directory, "csr_block.sv")
    bridge = Source(directory, "apb_bridge.sv")
    top = Source(directory, "tcu.sv")
    package = Source(directory, "tcu_slice_pkg.sv")
    rtl = {}

    # TAP instructions and data registers
    rtl["ir_length"], rtl["idcode_code"] = tap.constant("IR_IDCODE")
    for name in ("IR_MBIST_START", "IR_MBIST_STATUS", "IR_CAPTURE"):
        width, rtl[name.lower()] = tap.constant(name)
        if width != rtl["ir_length"]:
            fail(f"jtag_tap.sv: {name} has {width} bits, the instruction register {rtl['ir_length']}")
    rtl["idcode_length"], rtl["idcode"] = tap.constant("IDCODE_VALUE")
    codes = [rtl["idcode_code"], rtl["ir_mbist_start"], rtl["ir_mbist_status"]]
    if len(set(codes)) != len(codes):
        fail(f"jtag_tap.sv: instruction codes {codes} are not distinct")
    tap.require("assign select_single = !select_idcode && !select_status;")
    tap.require("start_request <= state == UPDATE_DR && select_start && dr_shift[0];")
    rtl["start_length"] = 1

    # Status word and its place in the TAP register
    slices = re.search(r"for \(genvar s = 0; s < (\d+); s\+\+\) begin : g_slice", top.text)
    if not slices:
        fail("tcu.sv: no g_slice loop")
    rtl["slices"] = int(slices.group(1))
    top.require(".mbist_fail (mbist_fail[2*s +: 2])")
    top.require(".mbist_fail_addr (mbist_fail_addr[9*s +: 9])")
    engine.require("assign mismatch[0] = check_valid && sram_p_data != check_expect;")
    engine.require("mbist_fail_addr <= {!mismatch[0], check_address};")
    control.require("assign mbist_status = {refused, mbist_pending || mbist_running, done, 1'b0, 12'd0, mbist_fail};")
    crossing.require("status_hold <= {mbist_fail_addr, mbist_status, start_echo};")
    crossing.require("tap_status = {status_captured[104:33], captured_status};")
    for name in ("REFUSED", "RUNNING", "DONE", "INTERRUPTED"):
        _, rtl[name.lower()] = crossing.constant(name)
    if [rtl["refused"], rtl["running"], rtl["done"], rtl["interrupted"]] != [31, 30, 29, 28]:
        fail("mbist_crossing.sv: status bits differ from mbist_control's status word")
    rtl["address_bits"] = 9
    rtl["status_length"] = tap.width("status_capture")
    expected = 32 + rtl["address_bits"] * rtl["slices"]
    for source, signal in ((tap, "status_capture"), (crossing, "tap_status")):
        if source.width(signal) != expected:
            fail(f"{source.name}: {signal} has {source.width(signal)} bits, the status word and "
                 f"{rtl['slices']} failing addresses take {expected}")

    # Run length
    _, set_bits = package.constant("SET_BITS")
    rtl["words"] = 2 ** set_bits
    _, last_element = engine.constant("LAST_ELEMENT")
    engine.require("assign two_ops = element != 3'd0 && element != LAST_ELEMENT;")
    rtl["march_operations"] = (last_element + 1) + (last_element - 1)
    control.require("if (check_count == 3'd7) begin")
    rtl["check_cycles"] = 8

    # APB registers
    rtl["apb_address_bits"] = bridge.width("paddr")
    rtl["apb_data_bits"] = bridge.width("pwdata")
    for name in ("ADDR_ID", "ADDR_MBIST_CONTROL", "ADDR_MBIST_STATUS"):
        _, rtl[name.lower()] = csr.constant(name)
    _, rtl["id"] = csr.constant("ID_VALUE")
    _, page = csr.constant("PAGE_MBIST_FAIL_ADDR")
    csr.require("if (req_addr[11:5] == PAGE_MBIST_FAIL_ADDR && req_addr[1:0] == 2'b00) begin")
    csr.require("read_data = {23'd0, fail_addr_word[req_addr[4:2]]};")
    csr.require("mbist_request <= write && req_addr == ADDR_MBIST_CONTROL && req_strb[0] && req_wdata[0];")
    rtl["fail_address_base"] = page << 5
    return rtl


# ----------------------------------------------------------------------------
# Sequences
# ----------------------------------------------------------------------------

def hexadecimal(value, bits):
    return f"{value:0{(bits + 3) // 4}x}"


def status_checks(rtl, interface):
    lines = [
        ("expect", "REFUSED", rtl["refused"], 1, 0),
        ("expect", "RUNNING", rtl["running"], 1, 0),
        ("expect", "DONE", rtl["done"], 1, 1),
        ("expect", "INTERRUPTED", rtl["interrupted"], 1, 0),
    ]
    for s in range(rtl["slices"]):
        lines.append(("sram", s, "P", 2 * s))
        lines.append(("sram", s, "A", 2 * s + 1))
        if interface == "tap":
            lines.append(("address", s, 32 + rtl["address_bits"] * s, rtl["address_bits"]))
    return lines


def tap_sequence(rtl):
    ir = rtl["ir_length"]
    init_wait = RESET_CYCLES + rtl["words"] + MARGIN_CYCLES
    run_wait = rtl["check_cycles"] + rtl["words"] * rtl["march_operations"] + rtl["words"] + MARGIN_CYCLES
    capture = ("expect", "CAPTURE", 0, ir, hexadecimal(rtl["ir_capture"], ir))
    return [
        "# Reset and identification",
        ("reset", TRST_TCK, "tck"),
        ("idle", 1, "tck"),
        ("dr", "IDCODE", rtl["idcode_length"], 0),
        ("expect", "IDCODE", 0, rtl["idcode_length"], hexadecimal(rtl["idcode"], rtl["idcode_length"])),
        ("idle", init_wait, "clk"),
        "# Start",
        ("ir", "MBIST_START", ir, hexadecimal(rtl["ir_mbist_start"], ir)),
        capture,
        ("dr", "MBIST_START", rtl["start_length"], 1),
        ("idle", run_wait, "clk"),
        "# Status",
        ("ir", "MBIST_STATUS", ir, hexadecimal(rtl["ir_mbist_status"], ir)),
        capture,
        ("poll", "MBIST_STATUS", rtl["status_length"], rtl["running"], 0, POLL_TRIES, TAP_POLL_TCK, "tck"),
    ] + status_checks(rtl, "tap")


def apb_sequence(rtl):
    bits = rtl["apb_address_bits"]
    data = rtl["apb_data_bits"]
    run_wait = rtl["check_cycles"] + rtl["words"] * rtl["march_operations"] + rtl["words"] + MARGIN_CYCLES
    lines = [
        "# Identification and idle check",
        ("read", "ID", hexadecimal(rtl["addr_id"], bits)),
        ("expect", "ID", 0, data, hexadecimal(rtl["id"], data)),
        ("read", "MBIST_STATUS", hexadecimal(rtl["addr_mbist_status"], bits)),
        ("expect", "RUNNING", rtl["running"], 1, 0),
        "# Start",
        ("write", "MBIST_CONTROL", hexadecimal(rtl["addr_mbist_control"], bits), hexadecimal(1, data)),
        ("idle", run_wait, "clk"),
        "# Status",
        ("poll", "MBIST_STATUS", hexadecimal(rtl["addr_mbist_status"], bits), rtl["running"], 0,
         POLL_TRIES, APB_POLL_PCLK, "pclk"),
    ] + status_checks(rtl, "apb") + ["# Failing addresses"]
    for s in range(rtl["slices"]):
        lines.append(("read", f"MBIST_FAIL_ADDR{s}", hexadecimal(rtl["fail_address_base"] + 4 * s, bits)))
        lines.append(("address", s, 0, rtl["address_bits"]))
    return lines


def write_sequence(path, title, lines):
    widths = {}
    for line in lines:
        if not isinstance(line, str):
            known = widths.setdefault(line[0], [])
            for column, value in enumerate(line):
                if column == len(known):
                    known.append(0)
                known[column] = max(known[column], len(str(value)))
    command_width = max(width[0] for width in widths.values())
    text = [f"# {os.path.basename(path)}  {title}",
            "# Generated by scripts/mbist_sequence.py from the RTL constants of jtag_tap.sv,",
            "# mbist_crossing.sv, mbist_control.sv, mbist_engine.sv, csr_block.sv, apb_bridge.sv,",
            "# tcu.sv and tcu_slice_pkg.sv. Line format as in the Integration Notes, section",
            "# Test views."]
    for line in lines:
        if isinstance(line, str):
            text += ["", line]
            continue
        columns = [str(line[0]).ljust(command_width)]
        columns += [str(value).ljust(width) for value, width in zip(line[1:], widths[line[0]][1:])]
        text.append("  ".join(columns).rstrip())
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--tap", required=True)
    parser.add_argument("--apb", required=True)
    arguments = parser.parse_args()

    rtl = read_rtl(arguments.rtl)
    write_sequence(arguments.tap, "MBIST of every SRAM from the TAP", tap_sequence(rtl))
    write_sequence(arguments.apb, "MBIST of every SRAM from APB", apb_sequence(rtl))
    print(f"mbist_sequence: {rtl['slices'] * 2} SRAMs, {rtl['words']} words, "
          f"{rtl['march_operations']} March C- operations a word, TAP status {rtl['status_length']} bits")


if __name__ == "__main__":
    main()
