# Bad databases for banned_cells_bad and eco_changes_bad, made from a routed database

import os
import re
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

# One buffer made a sg13g2_buf_1, which the updated kit bans
elif mode == "banned":
    master = database.findMaster("sg13g2_buf_1")
    buffers = sorted((inst for inst in block.getInsts()
                      if re.fullmatch(r"sg13g2_buf_(2|4|8|16)", inst.getMaster().getName())),
                     key=lambda inst: inst.getName())
    if master is None or not buffers or not buffers[0].swapMaster(master):
        print(f"no buffer in {start} could be made a sg13g2_buf_1")
        sys.stdout.flush()
        os._exit(2)
    print(f"made {buffers[0].getName()} a sg13g2_buf_1")

else:
    print(f"unknown mode {mode}")
    sys.stdout.flush()
    os._exit(2)

odb.write_db(database, out)
sys.stdout.flush()
os._exit(0)
