# ============================================================================
# vt_share.py  Share of each threshold flavour among placed cells
# ============================================================================
# Run as: openroad -python -exit scripts/vt_share.py DB.odb [DB.odb ...]
# ASAP7 cell names end in _L (LVT), _R (RVT) or _SL (SLVT). Taps, fill and
# macros are left out. Exits 1 when SLVT exceeds the limit or a cell's
# flavour cannot be read.

import sys

import odb

SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def flavour(master_name):
    for suffix, name in FLAVOURS.items():
        if master_name.endswith(suffix):
            return name
    return None


def count(odb_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    counts = {name: 0 for name in FLAVOURS.values()}
    unknown = []
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        name = flavour(master.getName())
        if name is None:
            unknown.append(master.getName())
            continue
        counts[name] += 1
    return counts, unknown


failed = 0
paths = [argument for argument in sys.argv[1:] if argument.endswith(".odb")]
if not paths:
    print("FAIL no database given")
    sys.exit(1)

for path in paths:
    counts, unknown = count(path)
    total = sum(counts.values())
    if total == 0 or unknown:
        print(f"FAIL {path}: {total} cells read, {len(unknown)} of unknown flavour"
              + (f", e.g. {unknown[0]}" if unknown else ""))
        failed += 1
        continue
    shares = {name: 100.0 * value / total for name, value in counts.items()}
    ok = shares["SLVT"] <= SLVT_LIMIT_PCT
    failed += 0 if ok else 1
    print(f"{'PASS' if ok else 'FAIL'} {path}: {total} cells, "
          + ", ".join(f"{name} {shares[name]:.1f}%" for name in ("LVT", "RVT", "SLVT"))
          + f", SLVT limit {SLVT_LIMIT_PCT:.0f}%")

sys.exit(1 if failed else 0)
