# Bad ECO databases for eco_changes_bad, made from the start database

import os
import sys

import odb

mode, start, out = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, start)
block = database.getChip().getBlock()
step = block.getDbUnitsPerMicron()

# Every 16th standard cell one micron to the right, 6.25 % of them
if mode == "moved":
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"
             and not inst.getName().startswith("FILLER_")]
    for inst in cells[::16]:
        x, y = inst.getLocation()
        inst.setLocation(x + step, y)
    print(f"moved {len(cells[::16])} of {len(cells)} cells by 1 um")

# One macro ten microns up
# A FIRM instance refuses a new origin, so its status is dropped for the move and then restored.
elif mode == "macro":
    inst = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x, y + 10 * step)
    inst.setPlacementStatus(status)
    print(f"moved macro {inst.getName()} by 10 um")

else:
    print(f"unknown mode {mode}")
    sys.stdout.flush()
    os._exit(2)

odb.write_db(database, out)
sys.stdout.flush()
os._exit(0)
