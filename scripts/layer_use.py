import argparse
import sys

import odb


# REGIONS
# What the four slices leave of the core: the band between the north and south slices, cut by the
# centre strip into halves, and the strip between the west and east slices. A guide uses one track
# over its length along its layer, and a region holds its area over the layer's pitch in tracks. The
# grid's shapes are counted apart, as the share of the region that they cover.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--bin", type=float, default=7.56)
    parser.add_argument("--profile", default="Metal5")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    tech = db.getTech()

    slices = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "rld_slice"]
    if len(slices) != 4:
        sys.exit(f"layer use: {len(slices)} slices found, 4 expected")
    core = block.getCoreArea()
    west = sorted(slices, key=lambda box: box.xMin())[:2]
    east = sorted(slices, key=lambda box: box.xMin())[2:]
    south = sorted(slices, key=lambda box: box.yMin())[:2]
    north = sorted(slices, key=lambda box: box.yMin())[2:]
    strip_x = (max(box.xMax() for box in west), min(box.xMin() for box in east))
    band_y = (max(box.yMax() for box in south), min(box.yMin() for box in north))
    regions = {
        "band west": (core.xMin(), band_y[0], strip_x[0], band_y[1]),
        "strip": (strip_x[0], core.yMin(), strip_x[1], core.yMax()),
        "band east": (strip_x[1], band_y[0], core.xMax(), band_y[1]),
    }

    layers = [layer for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and layer.getName() not in ("Metal1", "TopMetal2")]
    used = {(name, layer.getName()): 0.0 for name in regions for layer in layers}
    grid = {(name, layer.getName()): 0.0 for name in regions for layer in layers}
    profile_bins = int((band_y[1] - band_y[0]) / (args.bin * micron)) + 1
    profile = [0.0] * profile_bins
    horizontal = {layer.getName(): layer.getDirection() == "HORIZONTAL" for layer in layers}

    def overlap(box, region):
        x0, y0, x1, y1 = region
        width = min(box.xMax(), x1) - max(box.xMin(), x0)
        height = min(box.yMax(), y1) - max(box.yMin(), y0)
        return width, height

    guides = 0
    for net in block.getNets():
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            if layer not in horizontal:
                continue
            guides += 1
            box = guide.getBox()
            for name, region in regions.items():
                width, height = overlap(box, region)
                if width <= 0 or height <= 0:
                    continue
                length = width if horizontal[layer] else height
                used[(name, layer)] += length
                if layer == args.profile and name.startswith("band"):
                    centre = (box.yMin() + box.yMax()) / 2 - band_y[0]
                    index = int(centre / (args.bin * micron))
                    if 0 <= index < profile_bins:
                        profile[index] += length
    if guides == 0:
        sys.exit("layer use: the database holds no global-route guides")

    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() not in horizontal:
                    continue
                layer = shape.getTechLayer().getName()
                for name, region in regions.items():
                    width, height = overlap(shape, region)
                    if width > 0 and height > 0:
                        grid[(name, layer)] += width * height

    print("layer use: region, layer, area um2, pitch um, signal use %, grid share %")
    for name, region in regions.items():
        area = (region[2] - region[0]) * (region[3] - region[1])
        for layer in layers:
            pitch = layer.getPitch()
            capacity = area / pitch
            print(f"layer use: {name:9s} {layer.getName():9s} {area / micron ** 2:10.0f} "
                  f"{pitch / micron:5.2f} {100 * used[(name, layer.getName())] / capacity:6.1f} "
                  f"{100 * grid[(name, layer.getName())] / area:6.1f}")

    layer = tech.findLayer(args.profile)
    width = (core.xMax() - core.xMin()) - (strip_x[1] - strip_x[0])
    capacity = width * args.bin * micron / layer.getPitch()
    print(f"layer use: {args.profile} across the band, both halves, in {args.bin} um bins from its south edge")
    for index, length in enumerate(profile):
        print(f"layer use: profile {index * args.bin:7.2f} {100 * length / capacity:6.1f}")


main()
