import sys

import odb

# FROZEN ITEMS
# Compares what [frozen] can't name between a start database and an ECO's result: the macros
# (SRAMs, and the partitions at the top), every shape of the supply grid, and the wiring of every
# clock net. Any difference fails.


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                                     inst.getPlacementStatus())
    return found


def grid(block):
    found = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                what = box.getTechVia() or box.getBlockVia() if box.isVia() else box.getTechLayer()
                shapes.add((what.getName() if what else "?", box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                            box.getWireShapeType()))
        found[net.getName()] = shapes
    return found


# A wire as geometry: segments joined along each track, and vias at their points, so that the
# same wiring written in another order compares equal.
def wiring(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    tracks, vias, layer, last = {}, set(), None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if last and last != point:
                (x1, y1), (x2, y2) = sorted((last, point))
                key = (layer.getName(), "x", x1) if x1 == x2 else (layer.getName(), "y", y1)
                tracks.setdefault(key, []).append((x1, y1, x2, y2))
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            vias.add((via.getName(), last))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer and layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            vias.add(("rect", last))
    joined = set()
    for key, segments in tracks.items():
        along = 1 if key[1] == "x" else 0
        start = end = None
        for segment in sorted(segments, key=lambda one: (one[along], one[along + 2])):
            if end is not None and segment[along] <= end:
                end = max(end, segment[along + 2])
                continue
            if start is not None:
                joined.add((*key, start, end))
            start, end = segment[along], segment[along + 2]
        joined.add((*key, start, end))
    return joined | vias


def clock_wires(block):
    found = {}
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            wire = net.getWire()
            found[net.getName()] = wiring(wire) if wire else set()
    return found


def compare(item, was, now):
    changed = sorted(name for name in was.keys() | now.keys() if was.get(name) != now.get(name))
    for name in changed[:10]:
        state = "added" if name not in was else "removed" if name not in now else "changed"
        if state == "changed" and isinstance(was[name], set):
            state += f", {len(was[name] - now[name])} of {len(was[name])} shapes gone, {len(now[name] - was[name])} new"
        print(f"  {item}: {name} {state}")
    print(f"{item}: {len(was)} in the start, {len(changed)} changed")
    return not changed


start, final = read(sys.argv[1]), read(sys.argv[2])
print(f"frozen items of {sys.argv[2]} against {sys.argv[1]}")
results = [
    compare("macros", macros(start), macros(final)),
    compare("grid", grid(start), grid(final)),
    compare("clock wiring", clock_wires(start), clock_wires(final)),
]
if not macros(start):
    print("note: the start holds no macro")
print("FROZEN PASS" if all(results) else "FROZEN FAIL")
sys.exit(0 if all(results) else 1)
