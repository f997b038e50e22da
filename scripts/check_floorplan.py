"""Hold a placed level to its floorplan and scan targets.

Run with: openroad -python -no_splash -exit scripts/check_floorplan.py LEVEL DATABASE [NAME=VALUE ...]
"""

import os
import re
import sys

import odb

# targets from the specification
LANE_UTILIZATION = (0.50, 0.58)  # planned 54%, before the clock tree
LANE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
CHANNEL_MAX_DENSITY = 0.45  # the channel blockage allows 40%
MAX_PARTITION_CHANNEL = 12.0  # um between partitions
M7_RESERVED = 1.0 / 3.0

failures = []

# Limits that a test can tighten on the command line.
limits = {
    "utilization": LANE_UTILIZATION,
    "channel": MAX_PARTITION_CHANNEL,
    "m7_share": M7_RESERVED,
}


def check(name, passed, detail):
    """Print one result as it is found, and remember failures."""
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, shape):
    return [microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def setting(block, name):
    found = odb.dbStringProperty_find(block, name)
    return found.getValue() if found else None


def standard_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not filler(inst)]


def filler(inst):
    """Fillers and decaps, which a routed database adds after placement."""
    return inst.getMaster().getName().startswith(("FILLER", "DECAP"))


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


def check_macros_legal(block):
    """Every macro sits placed and fixed inside the core, on the grid, apart."""
    core = box_of(block, block.getCoreArea())
    grid = block.getTech().getManufacturingGrid()
    boxes = []
    for inst in macros(block):
        box = box_of(block, inst.getBBox())
        x, y = inst.getLocation()
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        check(f"macro {inst.getName()} legal",
              inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") and inside
              and x % grid == 0 and y % grid == 0,
              f"{inst.getPlacementStatus()} at {box[0]:.3f} {box[1]:.3f}, inside core {inside}")
        boxes.append((inst.getName(), box))
    clashes = [(a, b) for i, (a, first) in enumerate(boxes) for b, second in boxes[i + 1:]
               if overlap(first, second) > 0]
    check("macros apart", not clashes, f"{len(clashes)} overlapping pairs")


def check_layers(block, top_layer):
    """No signal pin above the level's top layer, and the flow routes up to it."""
    routed = setting(block, "flow_routing_layers")
    check("routing layers", routed is not None and routed.endswith("-" + top_layer),
          f"flow routes {routed}, target up to {top_layer}")
    high_pins = [bterm.getName() for bterm in block.getBTerms()
                 if bterm.getSigType() not in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for shape in pin.getBoxes()
                 if layer_number(shape.getTechLayer().getName()) > layer_number(top_layer)]
    check("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer}")


def sinks(net):
    """Input pins and ports that a net reaches, through any buffers.

    Buffers are the BUF cells and the HB hold delay cells, which the hold
    repair of the routed levels puts on shift paths: both pass their input
    through unchanged, so a chain runs on through them."""
    if net is None:
        return []
    found = [("port", bterm.getName()) for bterm in net.getBTerms()
             if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if re.match(r"(BUF|HB)", inst.getMaster().getName()):
            found += sinks(inst.findITerm("Y").getNet())
        else:
            found.append(("pin", iterm))
    return found


def clock_root(net):
    """The clock port that reaches a clock net through buffers and clock gates."""
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            source = "CLK" if iterm.getMTerm().getName() == "GCLK" else "A"
            if inst.findITerm(source) is not None:
                return clock_root(inst.findITerm(source).getNet())
    return ""


def check_scan(block, chain_clocks):
    """Every flop is a scan flop, on one chain of one clock, and no chain ends on a first stage."""
    plain = [inst.getName() for inst in standard_cells(block)
             if re.match(r"DFF", inst.getMaster().getName())]
    check("scan flops", not plain, f"{len(plain)} flops without scan")
    if setting(block, "flow_scan_chains") is None:
        check("scan chains", False, "the chains are not stitched")
        return
    on_chain = {}
    for clock, bits in chain_clocks.items():
        for bit in bits:
            net = block.findBTerm(f"scan_in[{bit}]").getNet()
            last = None
            count = 0
            mixed = 0
            ends = False
            while True:
                reached = sinks(net)
                following = [item for kind, item in reached
                             if kind == "pin" and item.getMTerm().getName() == "SI"]
                if last is not None and ("port", f"scan_out[{bit}]") in reached:
                    ends = not following
                    break
                if len(following) != 1 or following[0].getInst().getName() in on_chain:
                    break
                last = following[0].getInst()
                on_chain[last.getName()] = clock
                count += 1
                if clock_root(last.findITerm("CLK").getNet()) != clock:
                    mixed += 1
                net = last.findITerm("QN").getNet()
            check(f"scan chain {bit}",
                  ends and count > 0 and mixed == 0 and "stage1" not in last.getName(),
                  f"{count} flops, {mixed} not on {clock}, ends at scan_out {ends}")
    scan_flops = [inst.getName() for inst in standard_cells(block)
                  if inst.getMaster().getName().startswith("SDFH")]
    missing = [name for name in scan_flops if name not in on_chain]
    check("scan coverage", not missing, f"{len(missing)} of {len(scan_flops)} scan flops on no chain")


def check_lane(block):
    die = box_of(block, block.getDieArea())
    core = box_of(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"lane: die {die[2]:.2f} x {die[3]:.2f} um", flush=True)

    # utilization: cells, taps and macros over the core
    used = sum(overlap(box_of(block, inst.getBBox()), core) for inst in block.getInsts() if not filler(inst))
    low, high = limits["utilization"]
    check("utilization", low <= used / core_area <= high,
          f"{100 * used / core_area:.1f}%, target {100 * low:.0f} to {100 * high:.0f}%")

    # register files: two stacks of two, pins facing the channel between them
    check_macros_legal(block)
    files = macros(block)
    check("register files", len(files) == 4, f"{len(files)} macros")
    if len(files) != 4:
        return
    centre = sum(box_of(block, inst.getBBox())[0] + box_of(block, inst.getBBox())[2]
                 for inst in files) / 8
    for inst in files:
        box = box_of(block, inst.getBBox())
        west = box[2] <= centre
        wanted = "MY" if west else "R0"
        check(f"orientation {inst.getName()}", inst.getOrient() == wanted,
              f"{inst.getOrient()}, {'west' if west else 'east'} stack wants {wanted}")
    channel_width = min(box_of(block, inst.getBBox())[0] for inst in files
                        if box_of(block, inst.getBBox())[0] > centre) \
        - max(box_of(block, inst.getBBox())[2] for inst in files
              if box_of(block, inst.getBBox())[2] < centre)
    check("channel width", 16.0 <= channel_width <= 18.0, f"{channel_width:.2f} um, target 17 um")

    # keep-outs: the macro halo and the channel's density limit
    halo_x, halo_y = (float(value) for value in (setting(block, "flow_macro_halo") or "0 0").split())
    cells = [box_of(block, inst.getBBox()) for inst in standard_cells(block)
             if inst.getPlacementStatus() != "NONE"
             and not inst.getMaster().getName().startswith("TAPCELL")]
    intruders = 0
    for inst in files:
        box = box_of(block, inst.getBBox())
        keep_out = [box[0] - halo_x + 0.01, box[1] - halo_y + 0.01,
                    box[2] + halo_x - 0.01, box[3] + halo_y - 0.01]
        intruders += sum(1 for cell in cells if overlap(cell, keep_out) > 0)
    check("macro halo", halo_x >= 2.0 and halo_y >= 2.0 and intruders == 0,
          f"{intruders} cells within {halo_x} um beside and {halo_y} um above or below")
    channel = setting(block, "flow_channel")
    if channel is None:
        check("channel blockage", False, "no channel recorded")
    else:
        area = [microns(block, int(value)) for value in channel.split()]
        filled = sum(overlap(cell, area) for cell in cells)
        density = filled / ((area[2] - area[0]) * (area[3] - area[1]))
        check("channel density", density <= CHANNEL_MAX_DENSITY,
              f"{100 * density:.1f}%, limit {100 * CHANNEL_MAX_DENSITY:.0f}%")

    # pin sides: the lane word south under the channel, everything else north
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        south = re.match(r"lane_(clk|rst_n|valid|data)", name) is not None
        for pin in bterm.getBPins():
            box = box_of(block, pin.getBBox())
            at_south = box[1] <= die[1] + 0.5
            at_north = box[3] >= die[3] - 0.5
            if (south and not at_south) or (not south and not at_north):
                wrong.append(name)
    check("pin sides", not wrong, f"{len(wrong)} pins on the wrong edge {wrong[:4]}")
    for clock, edge in (("core_clk", 3), ("lane_clk", 1)):
        box = box_of(block, block.findBTerm(clock).getBPins()[0].getBBox())
        offset = abs((box[0] + box[2]) / 2 - (die[0] + die[2]) / 2)
        check(f"{clock} centred", offset < 2.0, f"{offset:.2f} um from the middle of its edge")

    check_layers(block, LANE_TOP_LAYER)
    check_scan(block, {"core_clk": [0, 1, 2, 3], "lane_clk": [4]})


def check_m7_reservation(block):
    """Count the M7 tracks that lie under an M7 obstruction over the whole die height."""
    layer = block.getTech().findLayer("M7")
    die = block.getDieArea()
    grid = block.findTrackGrid(layer) if layer is not None else None
    if grid is None:
        check("M7 reservation", False, "no M7 track grid")
        return
    vertical = layer.getDirection() == "VERTICAL"
    tracks = grid.getGridX() if vertical else grid.getGridY()
    bands = []
    partial = 0
    area = 0.0
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() != layer:
            continue
        box = box_of(block, shape)
        area += (box[2] - box[0]) * (box[3] - box[1])
        if vertical:
            spans = shape.yMin() <= die.yMin() and shape.yMax() >= die.yMax()
            bands.append((shape.xMin(), shape.xMax()))
        else:
            spans = shape.xMin() <= die.xMin() and shape.xMax() >= die.xMax()
            bands.append((shape.yMin(), shape.yMax()))
        partial += 0 if spans else 1
    blocked = sum(1 for track in tracks if any(low <= track <= high for low, high in bands))
    share = blocked / len(tracks) if tracks else 0.0
    outline = box_of(block, die)
    area_share = area / ((outline[2] - outline[0]) * (outline[3] - outline[1]))
    check("M7 reservation", share >= limits["m7_share"] and partial == 0,
          f"{blocked} of {len(tracks)} tracks blocked ({100 * share:.1f}%, "
          f"{100 * area_share:.1f}% of the area), {partial} of {len(bands)} blockages short of the outline, "
          f"target {100 * limits['m7_share']:.1f}%")


def check_top(block):
    die = box_of(block, block.getDieArea())
    print(f"top: die {die[2]:.2f} x {die[3]:.2f} um", flush=True)
    check_macros_legal(block)

    # partitions in a row flush with the south edge, plain channels between them
    parts = sorted((inst for inst in macros(block) if inst.getMaster().getName() == "cdr_lane"),
                   key=lambda inst: inst.getBBox().xMin())
    check("partitions", len(parts) == 4, f"{len(parts)} of cdr_lane")
    core = box_of(block, block.getCoreArea())
    for inst in parts:
        box = box_of(block, inst.getBBox())
        check(f"{inst.getName()} on the south edge", box[1] <= core[1] + 0.5,
              f"bottom at {box[1]:.2f} um")
    gaps = [box_of(block, right.getBBox())[0] - box_of(block, left.getBBox())[2]
            for left, right in zip(parts, parts[1:])]
    check("partition channels", len(gaps) == 3 and all(0 < gap <= limits["channel"] for gap in gaps),
          "channels " + ", ".join(f"{gap:.2f}" for gap in gaps)
          + f" um, at most {limits['channel']:.1f} um")

    # capture SRAMs upright, pins facing the centre
    centre = (die[0] + die[2]) / 2
    for inst in macros(block):
        if inst.getMaster().getName() != "fakeram_256x128":
            continue
        box = box_of(block, inst.getBBox())
        west = box[2] <= centre
        wanted = "MY" if west else "R0"
        check(f"orientation {inst.getName()}", inst.getOrient() == wanted,
              f"{inst.getOrient()}, {'west' if west else 'east'} of centre wants {wanted}")

    # pin sides: lane pins south, the rest north
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        south = re.match(r"lane_", bterm.getName()) is not None
        for pin in bterm.getBPins():
            box = box_of(block, pin.getBBox())
            if (south and box[1] > die[1] + 0.5) or (not south and box[3] < die[3] - 0.5):
                wrong.append(bterm.getName())
    check("pin sides", not wrong, f"{len(wrong)} pins on the wrong edge {wrong[:4]}")

    # a third of the M7 tracks reserved over the whole outline
    check_m7_reservation(block)

    check_layers(block, TOP_TOP_LAYER)
    check_scan(block, {"core_clk": [20, 21, 22, 23]})


def parse_limits(words):
    """Tighten limits given as NAME=VALUE (utilization takes LOW,HIGH)."""
    for word in words:
        name, _, value = word.partition("=")
        if name not in limits or not value:
            raise ValueError(f"unknown limit {word}, known: {', '.join(limits)}")
        numbers = tuple(float(part) for part in value.split(","))
        limits[name] = numbers if name == "utilization" else numbers[0]


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("cdr_lane", "cdr_top"):
        print("usage: check_floorplan.py cdr_lane|cdr_top DATABASE [NAME=VALUE ...]")
        sys.exit(2)
    level, path = sys.argv[1:3]
    try:
        parse_limits(sys.argv[3:])
    except ValueError as error:
        print(f"FAIL {error}")
        sys.exit(2)
    if not os.path.isfile(path):
        print(f"FAIL cannot read {path}")
        sys.exit(2)
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        print(f"FAIL cannot read {path}")
        sys.exit(2)
    block = database.getChip().getBlock()
    print(f"check_floorplan: {level} from {path}", flush=True)
    if level == "cdr_lane":
        check_lane(block)
    else:
        check_top(block)
    if failures:
        print(f"check_floorplan: FAILED {len(failures)}: {', '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: all targets met")


main()
