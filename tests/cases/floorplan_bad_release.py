# Bad input for scripts/check_floorplan.py's release state RAM rule: a copy of a placed or
# routed reasm_release database with bank 3's state RAM (the second from the south) flipped
# to MY and moved 10 um west, so that the column, the east edge and the orientation all break.
# Usage: openroad -python -no_splash -exit tests/cases/floorplan_bad_release.py IN.odb OUT.odb
# then: openroad -python -no_splash -exit scripts/check_floorplan.py --release OUT.odb (must fail)
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
rams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
              key=lambda inst: inst.getBBox().yMin())
if len(rams) != 4:
    sys.exit(f"expected four state RAMs, found {len(rams)}")
ram = rams[1]
x, y = ram.getLocation()
ram.setPlacementStatus("PLACED")
ram.setOrient("MY")
ram.setLocation(x - 10 * block.getDbUnitsPerMicron(), y)
odb.write_db(db, sys.argv[2])
print(f"{ram.getName()} flipped to MY and moved 10 um west")
