#!/usr/bin/env python3
# ============================================================================
# signature_hash.py  H3 signature hash constants and RTL generator
# ============================================================================
"""H3 hash of a 43-bit line address for the two signature banks.

Each bank b has its own matrix Q[b], one HASH_BITS-wide row for every line
address bit. The raw hash is the XOR of the rows whose address bit is set.
A bank of N bits (N = SIG_BITS / 2, 32 to 80) uses index = (hash * N) >> 8,
which spreads the 256 hash values evenly over a bank whose size is not a
power of two.
"""

import argparse
import pathlib
import random
import sys

SEED = 0x41544355
LINE_BITS = 43
HASH_BITS = 8
BANKS = 2
SIG_BITS = 96
SIG_BITS_CHOICES = range(64, 161, 16)

RTL_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "signature_hash.sv"


def _matrices():
    generator = random.Random(SEED)
    matrices = []
    for _ in range(BANKS):
        rows = []
        while len(rows) < LINE_BITS:
            row = generator.randrange(1, 1 << HASH_BITS)
            if row not in rows:
                rows.append(row)
        matrices.append(rows)
    return matrices


Q = _matrices()


def raw_hash(line, bank):
    """HASH_BITS-bit H3 hash of a 43-bit line address for one bank."""
    value = 0
    for bit in range(LINE_BITS):
        if (line >> bit) & 1:
            value ^= Q[bank][bit]
    return value


def bank_index(line, bank, sig_bits=SIG_BITS):
    """Bit index inside one bank of sig_bits / 2 bits."""
    bank_size = sig_bits // 2
    return (raw_hash(line, bank) * bank_size) >> HASH_BITS


def signature_indices(line, sig_bits=SIG_BITS):
    """(index in bank 0, index in bank 1) of a 43-bit line address."""
    return (bank_index(line, 0, sig_bits), bank_index(line, 1, sig_bits))


def signature_bits():
    """Signature width per thread and direction that the slice is built with."""
    return SIG_BITS


# ----------------------------------------------------------------------------
# RTL generation
# ----------------------------------------------------------------------------

def _column_masks(bank):
    masks = []
    for output_bit in range(HASH_BITS):
        mask = 0
        for line_bit in range(LINE_BITS):
            if (Q[bank][line_bit] >> output_bit) & 1:
                mask |= 1 << line_bit
        masks.append(mask)
    return masks


def render_rtl():
    rule = "// " + "=" * 76
    lines = [
        rule,
        "// signature_hash.sv  Generated H3 hashes of a line, one per bank",
        rule,
        "// Written by model/signature_hash.py from seed 0x%08X. Regenerate rather than edit." % SEED,
        "",
        "module signature_hash (",
        "  input  logic [%d:0] line," % (LINE_BITS - 1),
        "  output logic [%d:0]  hash0," % (HASH_BITS - 1),
        "  output logic [%d:0]  hash1" % (HASH_BITS - 1),
        ");",
        "",
    ]
    for bank in range(BANKS):
        lines.append("  // Bank %d matrix columns" % bank)
        for output_bit, mask in enumerate(_column_masks(bank)):
            lines.append("  assign hash%d[%d] = ^(line & %d'h%011x);" % (bank, output_bit, LINE_BITS, mask))
        lines.append("")
    lines += [
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write rtl/signature_hash.sv from the H3 constants.")
    parser.add_argument("--check", action="store_true",
                        help="compare rtl/signature_hash.sv with the constants, write nothing")
    parser.add_argument("--rtl", type=pathlib.Path, default=RTL_PATH)
    arguments = parser.parse_args()

    text = render_rtl()
    if arguments.check:
        if not arguments.rtl.exists():
            print("FAIL %s is missing" % arguments.rtl)
            return 1
        if arguments.rtl.read_text() != text:
            print("FAIL %s differs from the generator's output" % arguments.rtl)
            return 1
        print("PASS %s matches the generator" % arguments.rtl)
        return 0
    arguments.rtl.write_text(text)
    print("wrote %s" % arguments.rtl)
    return 0


if __name__ == "__main__":
    sys.exit(main())
