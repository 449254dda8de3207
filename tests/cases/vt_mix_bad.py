# ============================================================================
# vt_mix_bad.py  Slice copy with one cell of unknown flavour
# ============================================================================
# Input for the Vt-mix script, which must fail on it. Run by openroad -python
# with GOOD_ODB and BAD_ODB from the environment.

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["GOOD_ODB"])
block = database.getChip().getBlock()

# Twin of a buffer under a name without a flavour suffix
inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "BUFx2_ASAP7_75t_R")
original = inst.getMaster()
library = original.getLib()
twin = odb.dbMaster.create(library, "BUFx2_ASAP7_75t")
twin.setType(original.getType())
twin.setWidth(original.getWidth())
twin.setHeight(original.getHeight())
for term in original.getMTerms():
    odb.dbMTerm.create(twin, term.getName(), term.getIoType(), term.getSigType())
twin.setFrozen()

if not inst.swapMaster(twin):
    raise SystemExit(f"swap of {inst.getName()} failed")
print(f"{inst.getName()} now {twin.getName()}")
odb.write_db(database, os.environ["BAD_ODB"])
