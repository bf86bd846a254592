import argparse
import os
import re
import sys

import odb

CHANNEL_MOST_UM = 12.0
ASPECT = 1.8
ASPECT_TOLERANCE = 0.01
UTILIZATION = {"reasm_bank": 0.438, "reasm_release": 0.439}
UTILIZATION_TOLERANCE = 0.01
ORIENTATION = {"u_bank0": "R0", "u_bank1": "R0", "u_bank2": "MX", "u_bank3": "MX", "u_release": "R0"}
TOP_LAYER = {"top": "M7", "partition": "M6"}
CHAINS = 4
TOP_FIRST_CHAIN = 20
SUPPLY = ("POWER", "GROUND")

# Pin edges by port name, first match wins. A port that matches none fails.
SIDES = {
    "reasm_top": [
        (r"^in_", "west"),
        (r"^(ps|sr)[01]_", "east"),
        (r"^punt_", "north"),
        (r"^(clk|rst_n|scan_en|scan_in|scan_out)", "south"),
    ],
    "reasm_bank": [
        (r"^(ig_|bank_id|obf_|rbx_)", "west"),
        (r"^(clk$|rst_n$|scan_)", "south"),
        (r"^(igf_|ob_|rb_|obx_|rbf_)", "east"),
    ],
    "reasm_release": [
        (r"^(ob[0-3]_|rb[0-3]_|clk$|rst_n$|scan_)", "west"),
        (r"^(ps|sr)[01]_", "east"),
        (r"^punt_", "north"),
    ],
}

results = []


def rule(name, passed, measured):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {measured}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def setting(name, files):
    """The last assignment of a make variable over the given files, in order."""
    value = None
    for path in files:
        if not os.path.exists(path):
            raise FileNotFoundError(path)
        for line in open(path):
            match = re.match(rf"\s*(?:export\s+)?{name}\s*\??=\s*(.*?)\s*$", line)
            if match:
                value = match.group(1)
    if value is None:
        raise KeyError(f"{name} is set in none of {files}")
    return value


def layer_number(name):
    return int(name[1:]) if name and re.fullmatch(r"M\d", name) else 0


def load(path):
    if not path or not os.path.exists(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST") or \
        master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


# SCAN TRACING
def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB")) and not inst.getMaster().isBlock()


def reached(net):
    """Scan inputs, block pins and ports that a net reaches through buffers and inverters."""
    found, seen, todo = [], set(), [net]
    while todo:
        current = todo.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName(), None))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().getName().startswith("SDFH") and pin == "SI":
                found.append(("flop", inst.getName(), inst))
            elif inst.getMaster().isBlock():
                found.append(("block", f"{inst.getName()}/{pin}", inst))
            elif is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        todo.append(output.getNet())
    return found


def trace_chain(block, bit):
    """Flops of the chain from scan_in[bit], and where it ends."""
    port = block.findBTerm(f"scan_in[{bit}]")
    if port is None or port.getNet() is None:
        return [], "scan_in has no net"
    flops, net = [], port.getNet()
    while True:
        targets = [target for target in reached(net) if target[0] != "block" or "/scan_in" in target[1]]
        steps = [target for target in targets if target[0] == "flop"]
        ends = [target[1] for target in targets if target[0] == "port" and target[1].startswith("scan_out")]
        if len(steps) == 1 and len(flops) < 100000:
            flops.append(steps[0][1])
            net = steps[0][2].findITerm("QN").getNet()
            continue
        if len(steps) > 1:
            return flops, f"forks into {len(steps)} scan inputs"
        return flops, ends[0] if len(ends) == 1 else "no scan_out"


def check_chains(block, label, first):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    on_chains = []
    for chain in range(CHAINS):
        bit = first + chain
        flops, end = trace_chain(block, bit)
        on_chains += flops
        rule(f"{label} scan chain {bit}", end == f"scan_out[{bit}]" and len(flops) > 0,
             f"{len(flops)} flops, ends at {end}")
    missing = len(scan_flops - set(on_chains))
    rule(f"{label} scan flops on exactly one chain",
         len(scan_flops) > 0 and missing == 0 and len(on_chains) == len(set(on_chains)),
         f"{len(scan_flops)} scan flops, {missing} on no chain, {len(on_chains) - len(set(on_chains))} repeated")
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL|SDFL)", inst.getMaster().getName())]
    rule(f"{label} flops without scan", not plain, f"{len(plain)}{': ' + ', '.join(plain[:3]) if plain else ''}")


# PINS
def port_side(block, bterm):
    die = block.getDieArea()
    for pin in bterm.getBPins():
        box = pin.getBBox()
        if box.xMin() <= die.xMin():
            return "west"
        if box.xMax() >= die.xMax():
            return "east"
        if box.yMin() <= die.yMin():
            return "south"
        if box.yMax() >= die.yMax():
            return "north"
    return "none"


def pin_centre(block, name):
    bterm = block.findBTerm(name)
    box = bterm.getBPins()[0].getBBox()
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


def check_pin_sides(block, label):
    misses, counts = [], {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        name = bterm.getName()
        side = next((side for pattern, side in SIDES[block.getName()] if re.match(pattern, name)), "unlisted")
        found = port_side(block, bterm)
        counts[side] = counts.get(side, 0) + 1
        if found != side:
            misses.append(f"{name} on {found}, not {side}")
    rule(f"{label} pin sides", not misses and counts.get("unlisted", 0) == 0,
         f"{counts}; misses: {misses[:6]}{' ...' if len(misses) > 6 else ''}")


# LAYERS
def wire_layers(block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() in SUPPLY or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layers.add(decoder.getLayer().getName())
    return layers


def strap_layers(block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                    layers.add(box.getTechLayer().getName())
    return layers


def check_layers(block, label, config, target):
    flow_top = setting("MAX_ROUTING_LAYER", ["flow/common/settings.mk", config])
    pins = {box.getTechLayer().getName() for bterm in block.getBTerms() for pin in bterm.getBPins()
            for box in pin.getBoxes()}
    wires, straps = wire_layers(block), strap_layers(block)
    highest = max(layer_number(name) for name in pins | wires | straps | {"M1"})
    rule(f"{label} routing layers", flow_top == target and highest <= layer_number(target),
         f"flow to {flow_top}, pins on {sorted(pins)}, signal wires on {sorted(wires) or 'none yet'}, "
         f"straps on {sorted(straps)} (target M1..{target})")


# KEEP-OUTS
def halo(block):
    files = ["flow/common/settings.mk", config_of(block)]
    return float(setting("MACRO_ROWS_HALO_X", files)), float(setting("MACRO_ROWS_HALO_Y", files))


def config_of(block):
    return {"reasm_top": "flow/top/config.mk", "reasm_bank": "flow/bank/config.mk",
            "reasm_release": "flow/release/config.mk"}[block.getName()]


def check_keepout(block, label, macros):
    """No row and no standard cell within the halo of a macro."""
    halo_x, halo_y = halo(block)
    step_x, step_y = int(halo_x * block.getDbUnitsPerMicron()), int(halo_y * block.getDbUnitsPerMicron())
    rows_in, cells_in, nearest = [], [], None
    for macro in macros:
        box = macro.getBBox()
        left, right = box.xMin() - step_x, box.xMax() + step_x
        bottom, top = box.yMin() - step_y, box.yMax() + step_y
        for row in block.getRows():
            area = row.getBBox()
            if area.xMin() < right and area.xMax() > left and area.yMin() < top and area.yMax() > bottom:
                rows_in.append(f"{row.getName()} at {macro.getName()}")
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            cell = inst.getBBox()
            dx = max(box.xMin() - cell.xMax(), cell.xMin() - box.xMax(), 0)
            dy = max(box.yMin() - cell.yMax(), cell.yMin() - box.yMax(), 0)
            distance = microns(block, max(dx, dy))
            nearest = distance if nearest is None else min(nearest, distance)
            if dx < step_x - 1 and dy < step_y - 1:
                cells_in.append(inst.getName())
    rule(f"{label} rows clear of macro halos", not rows_in and len(macros) > 0,
         f"{len(macros)} macros, halo {halo_x} x {halo_y} um, {len(rows_in)} rows inside: {rows_in[:3]}")
    # Global placement leaves cells off the rows and over macros. Legalization puts them on
    # the rows, so before it the rows carry the keep-out.
    if not legalized(block):
        print(f"N/A   {label} cells clear of macro halos: not legalized yet, so judged by the rows above")
        return
    rule(f"{label} cells clear of macro halos", not cells_in,
         f"{len(cells_in)} cells inside, nearest {nearest if nearest is None else round(nearest, 3)} um "
         f"from a macro: {cells_in[:3]}")


def legalized(block):
    rows = block.getRows()
    site = rows[0].getSite()
    core = block.getCoreArea()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE" and not master.isBlock():
            x, y = inst.getLocation()
            if (x - core.xMin()) % site.getWidth() or (y - core.yMin()) % site.getHeight():
                return False
    return True


# PARTITIONS
def free_core(block):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    return core.dx() * core.dy() - sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in macros)


def cell_area(block, scan_twins=False):
    """Standard-cell area in database units, with each plain flop at its scan twin's area if asked."""
    area = 0
    database = block.getDataBase()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        twin = re.fullmatch(r"DFFHQNx([123])_ASAP7_75t_(R|L|SL)", master.getName())
        if scan_twins and twin:
            master = database.findMaster(f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}")
        area += master.getWidth() * master.getHeight()
    return area


def check_bank_macros(block, macros):
    data = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    links = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x32"]
    pairs = 0
    for left in data:
        if left.getOrient() != "MY":
            continue
        box = left.getBBox()
        right = [inst for inst in macros if inst.getBBox().yMin() == box.yMin() and inst.getBBox().xMin() > box.xMax()]
        nearest = min(right, key=lambda inst: inst.getBBox().xMin(), default=None)
        if nearest is not None and nearest in data and nearest.getOrient() == "R0":
            pairs += 1
    rule("bank SRAM pairs", pairs == 3 and len(data) == 6,
         f"{pairs} MY/R0 pairs facing a shared channel among {len(data)} 256x128 macros")
    rule("bank link RAMs", len(links) == 2 and all(inst.getOrient() == "MY" for inst in links)
         and len({inst.getBBox().xMin() for inst in links}) == 1,
         f"{len(links)} 256x32 macros, {[inst.getOrient() for inst in links]}, stacked in one column")


def check_release_macros(block, macros):
    rams = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
    # One column against the east edge, in two pairs at its ends, pins facing west (doc/plan.rst,
    # Floorplan): each pair abuts, and the pairs lie in the north and south halves.
    core = block.getCoreArea()
    rams.sort(key=lambda inst: inst.getBBox().yMin())
    boxes = [inst.getBBox() for inst in rams]
    pairs = len(boxes) == 4 and boxes[1].yMin() - boxes[0].yMax() < boxes[0].getDY() \
        and boxes[3].yMin() - boxes[2].yMax() < boxes[2].getDY() \
        and boxes[1].yMax() < (core.yMin() + core.yMax()) // 2 < boxes[2].yMin()
    east = all(core.xMax() - box.xMax() < 2 * block.getDbUnitsPerMicron() // 10 for box in boxes)
    rule("release state RAMs", len(rams) == 4 and all(inst.getOrient() == "R0" for inst in rams)
         and len({box.xMin() for box in boxes}) == 1 and east and pairs,
         f"{len(rams)} 256x64 macros, {[inst.getOrient() for inst in rams]}, one column against the "
         f"east edge: {east}, a pair at each end: {pairs}")


def check_partition(block, name, label, path):
    rule(f"{label} is {name}", block.getName() == name, block.getName())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    # The target sizes the floorplan from the synthesized netlist (flops at their scan twins'
    # area), so it is judged on that netlist beside the placed database.
    synthesized = load(os.path.join(os.path.dirname(path), "1_synth.odb"))
    target = UTILIZATION[name]
    if synthesized is None:
        rule(f"{label} utilization", False, "no 1_synth.odb beside the database")
    else:
        designed = cell_area(synthesized, scan_twins=True) / free_core(block)
        here = cell_area(block) / free_core(block)
        rule(f"{label} utilization", abs(designed - target) <= UTILIZATION_TOLERANCE,
             f"{100 * designed:.1f}% of the synthesized cells, {100 * here:.1f}% here (target {100 * target:.0f}%)")

    check_keepout(block, label, macros)
    check_pin_sides(block, label)
    die = block.getDieArea()
    if name == "reasm_bank":
        clock_x = pin_centre(block, "clk")[0]
        middle = microns(block, die.dx()) / 2
        rule("bank clk mid-south", abs(clock_x - middle) <= 2.0, f"x = {clock_x:.3f} um, middle {middle:.3f} um")
        ingress_x = max(pin_centre(block, bterm.getName())[0] for bterm in block.getBTerms()
                        if bterm.getName().startswith("ig_"))
        rule("bank ingress at the west end", ingress_x < middle, f"last ig_* pin at x = {ingress_x:.3f} um")
        # The outbound groups stand above both ingress groups; the bank's own stream and the
        # stream from the west (obf_*) stand below the SRAM row, where the west edge has rows,
        # and meet at the same heights. The stream passed through (obx_*, rbf_*) follows above
        # the bank's own on the east edge, beside the east channel.
        def heights(prefixes):
            return [pin_centre(block, bterm.getName())[1] for bterm in block.getBTerms()
                    if bterm.getName().startswith(prefixes)]
        ingress_top = max(heights(("ig_", "igf_", "bank_id")))
        outbound = heights(("ob_", "rb_", "obx_", "rbf_", "obf_", "rbx_"))
        crossing = heights(("ob_", "rb_", "obf_", "rbx_"))
        sram_row = min((microns(block, inst.getBBox().yMin()) for inst in macros), default=0.0)
        rule("bank outbound between the ingress groups and the SRAM row",
             min(outbound) > ingress_top and max(crossing) < sram_row,
             f"outbound pins from y = {min(outbound):.3f} um, ob_*/rb_*/obf_*/rbx_* to "
             f"{max(crossing):.3f} um, ingress to {ingress_top:.3f} um, SRAM row from {sram_row:.3f} um")
        own, west = heights(("ob_",)), heights(("obf_",))
        rule("bank outbound straight across", sorted(own) == sorted(west),
             f"ob_* from y = {min(own):.3f} um, obf_* from y = {min(west):.3f} um")
        check_bank_macros(block, macros)
    else:
        check_release_macros(block, macros)
    check_layers(block, label, config_of(block), TOP_LAYER["partition"])
    check_chains(block, label, 0)


# TOP
def gap(block, inst, side, others):
    """Distance from one side of a partition to the nearest partition or die edge across that side."""
    box, die = inst.getBBox(), block.getDieArea()
    horizontal = side in ("west", "east")
    nearest = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
               "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}[side]
    for other in others:
        if other.getName() == inst.getName():
            continue
        near = other.getBBox()
        overlap = (min(box.yMax(), near.yMax()) > max(box.yMin(), near.yMin())) if horizontal else \
            (min(box.xMax(), near.xMax()) > max(box.xMin(), near.xMin()))
        distance = {"west": box.xMin() - near.xMax(), "east": near.xMin() - box.xMax(),
                    "south": box.yMin() - near.yMax(), "north": near.yMin() - box.yMax()}[side]
        if overlap and distance >= 0:
            nearest = min(nearest, distance)
    return microns(block, nearest)


def check_top(block, path):
    rule("top is reasm_top", block.getName() == "reasm_top", block.getName())
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    rule("die aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
         f"{width:.3f} x {height:.3f} um, ratio {width / height:.3f} (target {ASPECT})")

    partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    named = {inst.getName(): inst for inst in partitions}
    for name, orientation in ORIENTATION.items():
        inst = named.get(name)
        rule(f"orientation {name}", inst is not None and inst.getOrient() == orientation,
             f"{inst.getOrient() if inst else 'missing'} (target {orientation})")
    if len(named) < len(ORIENTATION):
        raise RuntimeError("partitions missing")
    rows_right = named["u_bank0"].getBBox().yMin() > named["u_bank2"].getBBox().yMax() and \
        named["u_bank1"].getBBox().xMin() > named["u_bank0"].getBBox().xMax() and \
        named["u_release"].getBBox().xMin() > named["u_bank1"].getBBox().xMax()
    rule("arrangement", rows_right, "banks 0 and 1 north of banks 2 and 3, release east of them")
    release = named["u_release"].getBBox()
    rule("release full height", microns(block, die.dy() - release.getDY()) <= 2 * CHANNEL_MOST_UM,
         f"{microns(block, release.getDY()):.3f} of {height:.3f} um")

    # CHANNELS
    for inst in partitions:
        for side in ("west", "east", "south", "north"):
            distance = gap(block, inst, side, partitions)
            rule(f"channel {inst.getName()} {side}", 0 <= distance <= CHANNEL_MOST_UM,
                 f"{distance:.3f} um (at most {CHANNEL_MOST_UM})")
    check_keepout(block, "top", partitions)

    # PINS
    check_pin_sides(block, "top")
    clock_x = pin_centre(block, "clk")[0]
    channel_west = microns(block, named["u_bank0"].getBBox().xMax())
    channel_east = microns(block, named["u_bank1"].getBBox().xMin())
    rule("clk mid-south", channel_west <= clock_x <= channel_east and abs(clock_x - width / 2) <= 0.1 * width,
         f"x = {clock_x:.3f} um, channel {channel_west:.3f}..{channel_east:.3f}, middle {width / 2:.3f}")

    # LAYERS
    check_layers(block, "top", "flow/top/config.mk", TOP_LAYER["top"])
    for master in {inst.getMaster().getName(): inst.getMaster() for inst in partitions}.values():
        layers = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()}
        layers |= {box.getTechLayer().getName() for mterm in master.getMTerms() for pin in mterm.getMPins()
                   for box in pin.getGeometry() if box.getTechLayer()}
        top = max(layer_number(name) for name in layers)
        rule(f"{master.getName()} abstract layers", top <= layer_number(TOP_LAYER["partition"]),
             f"up to M{top} (target M1..{TOP_LAYER['partition']})")

    # SCAN
    check_chains(block, "top", TOP_FIRST_CHAIN)
    for index, name in enumerate(["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_release"]):
        for chain in range(CHAINS):
            bit = CHAINS * index + chain
            port = block.findBTerm(f"scan_in[{bit}]")
            into = [target[1] for target in reached(port.getNet())] if port and port.getNet() else []
            pin = named[name].findITerm(f"scan_out[{chain}]")
            out = [target[1] for target in reached(pin.getNet())] if pin and pin.getNet() else []
            ok = into == [f"{name}/scan_in[{chain}]"] and out == [f"scan_out[{bit}]"]
            rule(f"top scan {bit} through {name}", ok, f"scan_in[{bit}] -> {into}, {name}/scan_out[{chain}] -> {out}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed levels")
    parser.add_argument("--top", help="placed reasm_top database")
    parser.add_argument("--bank", help="placed reasm_bank database")
    parser.add_argument("--release", help="placed reasm_release database")
    arguments = parser.parse_args()
    levels = [(path, check) for path, check in (
        (arguments.top, lambda block, path: check_top(block, path)),
        (arguments.bank, lambda block, path: check_partition(block, "reasm_bank", "bank", path)),
        (arguments.release, lambda block, path: check_partition(block, "reasm_release", "release", path)))
        if path is not None]
    if not levels:
        rule("levels", False, "no database given")
    for path, check in levels:
        print(f"---- {path}")
        block = load(path)
        if block is None:
            rule(f"read {path}", False, "no such database")
            continue
        try:
            check(block, path)
        except Exception as error:
            rule(f"check of {path}", False, f"could not run: {error!r}")
    failed = results.count(False)
    print(f"{'FLOORPLAN CHECK PASS' if not failed else 'FLOORPLAN CHECK FAIL'}: {len(results) - failed} of {len(results)} rules met")
    sys.exit(1 if failed else 0)


main()
