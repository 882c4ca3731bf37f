"""Hold a placed database and its flow settings to the floorplan and scan targets.

Run in OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py LEVEL ODB CONFIG
Prints one line per failed rule and FLOORPLAN PASS or FLOORPLAN FAIL last; the exit code is 1 on a failure.
"""
import os
import re
import sys

import odb

# TARGETS
UTILIZATION = {"rld_slice": (48.0, 56.0)}
ROUTING = {"rld_slice": ("Metal2", "Metal5", "TopMetal1"), "rld_top": ("Metal2", "TopMetal1", "TopMetal2")}
SLICE_ORIENT = {"u_slice0": ("R0", "north_west"), "u_slice1": ("MX", "south_west"),
                "u_slice2": ("MY", "north_east"), "u_slice3": ("R180", "south_east")}
TOP_ASPECT = 1.5
EMPTY_GAP_UM = 30.0
SCAN_CELLS = re.compile(r"^sg13g2_sdf")
PLAIN_FLOPS = re.compile(r"^sg13g2_(df|dlh|dll)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")

failures = []


def fail(rule, text):
    failures.append(f"{rule}: {text}")


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def pin_boxes(bterm):
    return [pin.getBBox() for pin in bterm.getBPins()]


def pin_layers(bterm):
    layers = set()
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            layers.add(shape.getTechLayer().getName())
    return layers


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def edge_of(block, box):
    die = block.getDieArea()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def macro_pin_side(inst):
    """Side of the instance's bounding box nearest to its signal pins."""
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    if not xs:
        return None
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(distances, key=distances.get)


# UTILIZATION
def check_utilization(block, level):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        used += master.getWidth() * master.getHeight()
    percent = 100.0 * used / core_area
    print(f"utilization: {percent:.1f}% of the core (cells and macros)")
    if level in UTILIZATION:
        low, high = UTILIZATION[level]
        if not low <= percent <= high:
            fail("utilization", f"{percent:.1f}% lies outside {low}..{high}%")


# ROUTING LAYERS
def check_layers(block, level, settings):
    low, high, supply = ROUTING[level]
    if settings.get("MIN_ROUTING_LAYER") != low or settings.get("MAX_ROUTING_LAYER") != high:
        fail("layers", f"routing layers {settings.get('MIN_ROUTING_LAYER')}..{settings.get('MAX_ROUTING_LAYER')}, "
                       f"not {low}..{high}")
    order = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    for bterm in signal_bterms(block):
        for layer in pin_layers(bterm):
            if order.index(layer) > order.index(high):
                fail("layers", f"pin {bterm.getName()} on {layer}, above {high}")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        pins = set()
        for bterm in net.getBTerms():
            pins |= pin_layers(bterm)
        if pins != {supply}:
            fail("layers", f"supply {net.getName()} has its pins on {sorted(pins) or 'no layer'}, not {supply}")


# SCAN CHAINS
def scan_flops(block):
    flops = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if PLAIN_FLOPS.match(name):
            fail("chains", f"{inst.getName()} is a {name} without scan")
        elif SCAN_CELLS.match(name):
            flops.append(inst)
    return flops


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        following = None
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            for source in driver.getInst().getITerms():
                if source.isInputSignal() and source.getMTerm().getName() in ("CLK", "A"):
                    following = source.getNet()
        net = following
    return None


def next_stops(net, seen):
    """Scan inputs, block pins and ports reached from a net through buffers."""
    stops = []
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                stops.append(("port", bterm))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if SCAN_CELLS.match(master.getName()) and iterm.getMTerm().getName() == "SCD":
                stops.append(("flop", inst))
            elif master.isBlock() and iterm.getMTerm().getName().startswith("scan_in"):
                stops.append(("block", iterm))
            elif PASS_THROUGH.match(master.getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return stops


def trace_chain(block, chain):
    start = block.findBTerm(f"scan_in[{chain}]")
    end = f"scan_out[{chain}]"
    if start is None or block.findBTerm(end) is None:
        fail("chains", f"chain {chain} has no scan_in/scan_out port")
        return None
    members = []
    blocks = []
    net = start.getNet()
    seen = set()
    while True:
        stops = next_stops(net, seen)
        if len(stops) != 1:
            names = [s[1].getName() if s[0] != "block" else s[1].getInst().getName() for s in stops]
            fail("chains", f"chain {chain} forks or breaks after {len(members)} flops: {names}")
            return None
        kind, item = stops[0]
        if kind == "port":
            if item.getName() != end:
                fail("chains", f"chain {chain} ends on {item.getName()}")
                return None
            return members, blocks
        if kind == "flop":
            members.append(item)
            net = item.findITerm("Q").getNet()
        else:
            inst = item.getInst()
            blocks.append(inst.getName())
            net = inst.findITerm(item.getMTerm().getName().replace("scan_in", "scan_out")).getNet()


def check_chains(block, settings, level):
    flops = scan_flops(block)
    chained = {}
    domains = {}
    for entry in settings.get("SCAN_CHAINS", "").split():
        domain, numbers = entry.split(":")
        for number in numbers.split(","):
            domains[int(number)] = domain
    if level == "rld_top":
        for chain in range(4):
            domains.setdefault(chain, None)
    if not domains:
        fail("chains", "SCAN_CHAINS names no chain")
    lengths = {}
    for chain, domain in sorted(domains.items()):
        traced = trace_chain(block, chain)
        if traced is None:
            continue
        members, blocks = traced
        if domain is None:
            expected = sorted(SLICE_ORIENT)
            if blocks != expected or members:
                fail("chains", f"chain {chain} runs through {blocks} and {len(members)} top flops, "
                               f"not through {expected} alone")
            print(f"chains: chain {chain} runs through {', '.join(blocks)}")
            continue
        for flop in members:
            if flop.getName() in chained:
                fail("chains", f"{flop.getName()} is in chains {chained[flop.getName()]} and {chain}")
            chained[flop.getName()] = chain
            port = clock_port(flop.findITerm("CLK"))
            if port != domain:
                fail("chains", f"chain {chain} on {domain} holds {flop.getName()}, clocked from {port}")
        if members and "stage1" in members[-1].getName():
            fail("chains", f"chain {chain} ends on the synchronizer stage {members[-1].getName()}")
        lengths[chain] = len(members)
        print(f"chains: chain {chain} on {domain} holds {len(members)} flops")
    missing = [f.getName() for f in flops if f.getName() not in chained]
    if missing:
        fail("chains", f"{len(missing)} scan flops are in no chain, as {missing[0]}")
    same_domain = {}
    for chain, length in lengths.items():
        same_domain.setdefault(domains[chain], []).append(length)
    for domain, values in same_domain.items():
        if len(values) > 1 and max(values) > 1.05 * min(values) + 1:
            fail("chains", f"chains on {domain} hold {values} flops, more than 5% apart")


# KEEP-OUTS
def check_keepouts(block):
    blockages = [b.getBBox() for b in block.getBlockages()]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for keepout in blockages:
            if box.xMin() < keepout.xMax() and box.xMax() > keepout.xMin() and \
                    box.yMin() < keepout.yMax() and box.yMax() > keepout.yMin():
                fail("keep-outs", f"{inst.getName()} lies in the keep-out at {box_um(block, keepout)}")
                return


# SLICE FLOORPLAN
def check_slice(block):
    core = block.getCoreArea()
    banks = sorted([i for i in block.getInsts() if i.getMaster().getName().startswith("RM_IHPSG13_1P_512x64")],
                   key=lambda i: i.getBBox().yMin())
    tables = [i for i in block.getInsts() if i.getMaster().getName().startswith("RM_IHPSG13_1P_256x32")]
    if len(banks) != 2 or len(tables) != 1:
        fail("macros", f"{len(banks)} banks and {len(tables)} tables, not 2 and 1")
        return
    south, north = banks
    table = tables[0]
    if south.getBBox().yMin() != core.yMin() or north.getBBox().yMax() != core.yMax():
        fail("macros", "the banks do not lie along the south and north core edges")
    if south.getOrient() != "MX" or macro_pin_side(south) != "north":
        fail("orientation", f"south bank {south.getOrient()} with pins {macro_pin_side(south)}, not MX facing north")
    if north.getOrient() != "R0" or macro_pin_side(north) != "south":
        fail("orientation", f"north bank {north.getOrient()} with pins {macro_pin_side(north)}, not R0 facing south")
    channel_low = south.getBBox().yMax()
    channel_high = north.getBBox().yMin()
    box = table.getBBox()
    if table.getOrient() != "R90" or macro_pin_side(table) != "east":
        fail("orientation", f"table {table.getOrient()} with pins {macro_pin_side(table)}, not R90 facing east")
    if box.xMin() != core.xMin() or box.yMin() < channel_low or box.yMax() > channel_high:
        fail("macros", "the table is not at the far (west) end of the channel")
    for bterm in signal_bterms(block):
        for pin in pin_boxes(bterm):
            side = edge_of(block, pin)
            if side != "east" or pin.yMin() < channel_low or pin.yMax() > channel_high:
                fail("pins", f"{bterm.getName()} on the {side} edge at y {um(block, pin.yMin()):.2f}, "
                             f"not at the channel mouth on the east edge")
    print(f"floorplan: channel {um(block, channel_high - channel_low):.2f} um between the banks")


# TOP FLOORPLAN
def pin_group_centre(block, inst):
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    return sum(xs) / len(xs), sum(ys) / len(ys)


def check_top(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    if abs(aspect - TOP_ASPECT) > 0.001:
        fail("outline", f"die aspect {aspect:.4f}, not {TOP_ASPECT}")
    slices = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == "rld_slice"}
    if sorted(slices) != sorted(SLICE_ORIENT):
        fail("macros", f"slices {sorted(slices)}")
        return
    corners = {"north_west": (core.xMin(), None, None, core.yMax()), "south_west": (core.xMin(), core.yMin(), None, None),
               "north_east": (None, None, core.xMax(), core.yMax()), "south_east": (None, core.yMin(), core.xMax(), None)}
    for name, (orient, corner) in SLICE_ORIENT.items():
        inst = slices[name]
        box = inst.getBBox()
        edges = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if any(want is not None and want != got for want, got in zip(corners[corner], edges)):
            fail("macros", f"{name} is not in the {corner} corner of the core")
        if inst.getOrient() != orient:
            fail("orientation", f"{name} is {inst.getOrient()}, not {orient}")
        side = macro_pin_side(inst)
        facing = "east" if "west" in corner else "west"
        if side != facing:
            fail("orientation", f"{name} has its pins on its {side} edge, not facing the strip ({facing})")
    boxes = [slices[n].getBBox() for n in sorted(SLICE_ORIENT)]
    band_low = max(b.yMax() for b in boxes if b.yMin() == core.yMin())
    band_high = min(b.yMin() for b in boxes if b.yMax() == core.yMax())
    strip_low = max(b.xMax() for b in boxes if b.xMin() == core.xMin())
    strip_high = min(b.xMin() for b in boxes if b.xMax() == core.xMax())

    # Channels between neighbouring slices, each the rectangle between their facing edges. One wider
    # than the cap must hold top logic.
    logic = [i.getBBox() for i in block.getInsts() if not i.getMaster().isBlock() and i.isPlaced() and
             not i.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
    for first, second, across in (("u_slice1", "u_slice0", "north"), ("u_slice3", "u_slice2", "north"),
                                  ("u_slice0", "u_slice2", "east"), ("u_slice1", "u_slice3", "east")):
        a, b = slices[first].getBBox(), slices[second].getBBox()
        if across == "north":
            x_low, y_low, x_high, y_high = max(a.xMin(), b.xMin()), a.yMax(), min(a.xMax(), b.xMax()), b.yMin()
            width = y_high - y_low
        else:
            x_low, y_low, x_high, y_high = a.xMax(), max(a.yMin(), b.yMin()), b.xMin(), min(a.yMax(), b.yMax())
            width = x_high - x_low
        held = [box for box in logic if box.xMin() >= x_low and box.xMax() <= x_high and
                box.yMin() >= y_low and box.yMax() <= y_high]
        inside = len(held)
        # Share of the channel's free area (less the top's own SRAMs in it) that the top's cells fill.
        free = (x_high - x_low) * (y_high - y_low) - sum(
            m.getBBox().getDX() * m.getBBox().getDY() for m in block.getInsts() if m.getMaster().isBlock() and
            m.getBBox().xMin() >= x_low and m.getBBox().xMax() <= x_high and
            m.getBBox().yMin() >= y_low and m.getBBox().yMax() <= y_high)
        share = 100.0 * sum(box.getDX() * box.getDY() for box in held) / free if free > 0 else 0.0
        print(f"channels: {first} to {second} ({across}) {um(block, width):.2f} um, {inside} top cells "
              f"filling {share:.1f}% of its free area")
        if um(block, width) > EMPTY_GAP_UM and not inside:
            fail("channels", f"{first} to {second} is {um(block, width):.2f} um wide and holds no top logic")

    middle = ((die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2)
    reach = []
    for name in sorted(SLICE_ORIENT):
        x, y = pin_group_centre(block, slices[name])
        reach.append((um(block, abs(x - middle[0])), um(block, abs(y - middle[1]))))
    if max(r[0] for r in reach) - min(r[0] for r in reach) > 1 or max(r[1] for r in reach) - min(r[1] for r in reach) > 1:
        fail("pins", f"slice pin groups stand at different distances from the centre: {reach}")
    sides = {"rx": ("west", band_low, band_high), "tx": ("east", band_low, band_high),
             "sf_": ("north", strip_low, strip_high)}
    for bterm in signal_bterms(block):
        name = bterm.getName()
        prefix = next((p for p in sides if name.startswith(p)), None)
        side, low, high = sides.get(prefix, ("south", strip_low, strip_high))
        for pin in pin_boxes(bterm):
            got = edge_of(block, pin)
            lo, hi = (pin.yMin(), pin.yMax()) if side in ("west", "east") else (pin.xMin(), pin.xMax())
            if got != side or lo < low or hi > high:
                fail("pins", f"{name} on the {got} edge, not on the {side} edge of the "
                             f"{'band' if side in ('west', 'east') else 'strip'}")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python -exit check_floorplan.py LEVEL ODB CONFIG")
    level, database, config = sys.argv[1:]
    if level not in ROUTING:
        sys.exit(f"unknown level {level}")
    if not os.path.isfile(database) or not os.path.isfile(config):
        print(f"design: {database if not os.path.isfile(database) else config} is missing")
        print("FLOORPLAN FAIL")
        sys.exit(1)
    settings = read_config(config)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, database)
    if db is None or db.getChip() is None:
        sys.exit(f"cannot read {database}")
    block = db.getChip().getBlock()
    if block.getName() != level:
        fail("design", f"{database} holds {block.getName()}, not {level}")
    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    if unplaced:
        fail("placement", f"{len(unplaced)} instances are not placed, as {unplaced[0]}")

    die = block.getDieArea()
    print(f"outline: die {um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um, "
          f"width {die.dx() / die.dy():.5f} times the height")
    check_utilization(block, level)
    check_layers(block, level, settings)
    check_keepouts(block)
    if level == "rld_slice":
        check_slice(block)
    else:
        check_top(block)
    check_chains(block, settings, level)

    for line in failures:
        print(line)
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    sys.exit(1 if failures else 0)


main()
