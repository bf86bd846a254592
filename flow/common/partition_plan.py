import math
import sys

import odb

# Bank height at which the top closes at 1.8 : 1 with every gap at most 12 um, from the
# synthesized areas of both partitions. The sizes follow the partitions' floorplan scripts
# and the top's die script, so that all three agree.
ROW = 0.27
COLUMN = 0.432
MACRO_GRID = 2.16
INSET = 0.27
MARGIN = 11.0
RELEASE_GAP_LEAST = 1.08
ASPECT = 1.8
GAP_FLOORS = 7.776 + 8.64 + 7.776 + 2.16
GAP_MOST = 3 * 11.664 + 12.0

# PLANNING FACTOR
# The floorplan is sized from the synthesized cells, but placement repair, the clock tree and
# hold repair add cells after it, and none are added after the tree step. On the RTL of commit
# c710dc7, bank-r5 routed 13,347.3 um2 of standard cells (taps and fill aside) from 11,459.9 um2
# synthesized, growth of 1.165. The release with its tree of LVT gate clones held 10,882.4 um2
# after the tree step from 9,018.7 (clock-c2), growth of 1.207, where release-r7 routed 10,716.0.
# Planning at the routed targets of 51% and 53% divided by that growth leaves about 1% of cell
# area for a later ECO under the bars of 52% and 54%.
ROUTED_UTILIZATION = {"reasm_bank": 0.51, "reasm_release": 0.53}
GROWTH = {"reasm_bank": 13347.3 / 11459.9, "reasm_release": 10882.4 / 9018.7}
UTILIZATION = {name: round(ROUTED_UTILIZATION[name] / GROWTH[name], 3) for name in GROWTH}


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def core_area(path):
    """Macro area plus cell area at the target utilization, with every flop at its scan twin's area."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    cells = macros = tallest = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        for drive in "123":
            for flavour in ("R", "L", "SL"):
                if name == f"DFFHQNx{drive}_ASAP7_75t_{flavour}":
                    master = database.findMaster(f"SDFHx{drive}_ASAP7_75t_{flavour}")
        area = master.getWidth() * master.getHeight() / scale / scale
        if master.isBlock():
            macros += area
            tallest = max(tallest, master.getHeight() / scale)
        else:
            cells += area
    return block.getName(), macros + cells / UTILIZATION[block.getName()], cells, macros, tallest


def outline(bank_area, release_area, height):
    bank_width = snap_up(bank_area / (height - 2 * INSET), COLUMN)
    release_height = snap_down(2 * height + 3 * MARGIN, ROW)
    release_width = snap_up(release_area / (release_height - 2 * INSET), COLUMN)
    die_height = 3 * snap_up(MARGIN, ROW) + 2 * height
    if release_height + 2 * RELEASE_GAP_LEAST > die_height:
        die_height = snap_up(release_height + 2 * RELEASE_GAP_LEAST, ROW)
    die_width = snap_up(ASPECT * die_height, COLUMN)
    return bank_width, release_width, die_width, die_height, die_width - 2 * bank_width - release_width


areas = {}
for path in sys.argv[1:3]:
    name, area, cells, macros, tallest = core_area(path)
    areas[name] = (area, tallest)
    print(f"# {name}: cells {cells:.1f} um2, macros {macros:.1f} um2, core {area:.1f} um2")
bank_area, macro_height = areas["reasm_bank"]
release_area = areas["reasm_release"][0]

# The bank needs room for its input strip below the SRAM row.
height = snap_up(macro_height + 8.0 + 2 * INSET, MACRO_GRID)
while outline(bank_area, release_area, height)[4] < GAP_FLOORS:
    height += MACRO_GRID
bank_width, release_width, die_width, die_height, spare = outline(bank_area, release_area, height)
print(f"# bank {bank_width:.3f} x {height:.2f} um, release {release_width:.3f} um wide, "
      f"die {die_width:.3f} x {die_height:.2f} um, gaps {spare:.2f} um together")
if spare > GAP_MOST:
    print(f"# no bank height on the {MACRO_GRID} um grid leaves every gap at most 12 um")
    sys.exit(1)
print(f"bank height {height:.2f} um")
with open(sys.argv[3], "w") as plan:
    plan.write(f"BANK_HEIGHT = {height:.2f}\n")
    plan.write(f"BANK_UTILIZATION = {UTILIZATION['reasm_bank']}\n")
    plan.write(f"RELEASE_UTILIZATION = {UTILIZATION['reasm_release']}\n")
