import fnmatch
import os
import re
import sys

import odb

EDGES = {"south": "S", "east": "E", "north": "N", "west": "W"}


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


# The pin plans sort a bus by its base name, then by bit, as port_names does in flow/pins.tcl
def port_names(names, pattern):
    return sorted((name for name in names if fnmatch.fnmatchcase(name, pattern)), key=split_bit)


def group(names, patterns):
    found = []
    for pattern in patterns:
        found += port_names(names, pattern)
    return found


# READ
def read_block(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(platform, "asap7_tech_1x_201209.lef"))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("pin_order.py: %s holds no design" % path)
    return chip.getBlock()


def read_pins(block):
    scale = float(block.getDbUnitsPerMicron())
    die = block.getDieArea()
    pins = {}
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(bterm.getName())
            continue
        x_low = min(box.xMin() for box in boxes)
        y_low = min(box.yMin() for box in boxes)
        x_high = max(box.xMax() for box in boxes)
        y_high = max(box.yMax() for box in boxes)
        gaps = {"south": y_low - die.yMin(), "north": die.yMax() - y_high,
                "west": x_low - die.xMin(), "east": die.xMax() - x_high}
        edge = min(gaps, key=lambda side: (gaps[side], side))
        pins[bterm.getName()] = {
            "edge": edge,
            "layer": boxes[0].getTechLayer().getName(),
            "x": (x_low + x_high) / 2 / scale,
            "y": (y_low + y_high) / 2 / scale,
        }
    return pins, unplaced


# PLANS
# Each plan lists every edge's pins in order: west to east on the south and
# north edges, south to north on the west and east edges.
def lane_south(names):
    return port_names(names, "rx_*") + port_names(names, "ptx_valid") + port_names(names, "ptx_data*")


def lane_plan(names):
    return {
        "south": lane_south(names),
        "west": group(names, ["txb_out_*", "rxb_in_*"]),
        "east": group(names, ["txb_in_*", "rxb_out_*"]),
        "north": group(names, ["lane_id*", "scan_in*", "scan_clk", "scan_mode", "scan_en", "core_rst_n",
                               "core_clk", "ptx_clk", "ptx_rst_n", "scan_out*"]),
    }


def lane_instances(block):
    lanes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "wbl_lane":
            match = re.search(r"\[(\d+)\\?\]", inst.getName())
            if match:
                lanes[int(match.group(1))] = inst
    return [lanes[index] for index in sorted(lanes)]


def top_lane_port(name, index):
    base, bit = split_bit(name)
    if bit < 0:
        return "%s[%d]" % (base, index)
    return "%s[%d]" % (base, 64 * index + bit)


def top_plan(block, names):
    lanes = lane_instances(block)
    if len(lanes) != 8:
        sys.exit("pin_order.py: the top has %d wbl_lane instances, and its plan needs 8" % len(lanes))

    # PHY pins under each lane, in the lane's own south order
    lane_ports = [mterm.getName() for mterm in lanes[0].getMaster().getMTerms()
                  if mterm.getSigType() not in ("POWER", "GROUND")]
    south = []
    for index in range(8):
        if index == 4:
            south += ["ptx_clk", "ptx_rst_n"]
        south += [top_lane_port(name, index) for name in lane_south(lane_ports)]
    south += group(names, ["rx_flit_valid", "rx_flit_ready", "rx_flit_data*",
                           "tx_flit_valid", "tx_flit_ready", "tx_flit_data*"])

    # Scan bits over each lane, the middle group over the channel nearest the die's middle
    boxes = [lane.getBBox() for lane in lanes]
    middle_x = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
    channels = [(abs((boxes[i].xMax() + boxes[i + 1].xMin()) / 2 - middle_x), i) for i in range(7)]
    middle_after = min(channels)[1]
    north = []
    for index in range(8):
        for chain in range(3):
            bit = 4 + 3 * index + chain
            north += ["scan_in[%d]" % bit, "scan_out[%d]" % bit]
        if index == middle_after:
            north += ["scan_clk", "scan_mode", "scan_en", "core_clk"]
    north += ["cfg_clk", "cfg_rst_n", "core_rst_n"]
    for bit in range(4):
        north += ["scan_in[%d]" % bit, "scan_out[%d]" % bit]
    north += port_names(names, "s_axi_*")
    return {"south": south, "west": [], "east": [], "north": north}


# CHECK
def along(pin):
    return pin["x"] if pin["edge"] in ("south", "north") else pin["y"]


def check(plan, pins, unplaced):
    departures = ["%s has no pin" % name for name in unplaced]
    planned = {name: edge for edge, names in plan.items() for name in names}
    for name in sorted(pins, key=split_bit):
        if name not in planned:
            departures.append("%s is on the %s edge and in no row of the plan" % (name, pins[name]["edge"]))
        elif pins[name]["edge"] != planned[name]:
            departures.append("%s is on the %s edge, the plan puts it on the %s edge"
                              % (name, pins[name]["edge"], planned[name]))
    for name in planned:
        if name not in pins and name not in unplaced:
            departures.append("%s is in the plan and not a port of the design" % name)

    orders = {}
    for edge, names in plan.items():
        found = sorted((name for name in pins if pins[name]["edge"] == edge), key=lambda name: along(pins[name]))
        for order, name in enumerate(found, 1):
            orders[name] = order
        for first, second in zip(found, found[1:]):
            if along(pins[first]) == along(pins[second]):
                departures.append("%s and %s share the position %.3f um on the %s edge"
                                  % (first, second, along(pins[first]), edge))
        wanted = [name for name in names if name in pins and pins[name]["edge"] == edge]
        found = [name for name in found if name in wanted]
        for order, (got, expected) in enumerate(zip(found, wanted), 1):
            if got != expected:
                departures.append("%s edge out of order: place %d holds %s, the plan has %s there"
                                  % (edge, order, got, expected))
                break
    return departures, orders


# TABLE
def write_table(path, level, run, pins, orders):
    rank = {edge: index for index, edge in enumerate(EDGES)}
    lines = ["# Generated by scripts/pin_order.py (make pin-orders) from the final database of %s, run %s. "
             "Do not edit." % (level, run),
             "# pin edge layer x_um y_um order"]
    for name in sorted(pins, key=lambda name: (rank[pins[name]["edge"]], orders[name])):
        pin = pins[name]
        lines.append("%-24s %s %-3s %9.3f %9.3f %5d"
                     % (name, EDGES[pin["edge"]], pin["layer"], pin["x"], pin["y"], orders[name]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: openroad -python -exit scripts/pin_order.py LEVEL DATABASE [RUN OUTPUT]")
    level, path = sys.argv[1:3]
    if level not in ("wbl_lane", "wbl_top"):
        sys.exit("pin_order.py: unknown level %s" % level)
    if not os.path.isfile(path):
        sys.exit("pin_order.py: no database %s" % path)

    block = read_block(path)
    pins, unplaced = read_pins(block)
    if not pins:
        sys.exit("pin_order.py: %s has no placed pins" % path)
    names = list(pins) + unplaced
    plan = lane_plan(names) if level == "wbl_lane" else top_plan(block, names)
    departures, orders = check(plan, pins, unplaced)

    for edge in EDGES:
        count = sum(1 for pin in pins.values() if pin["edge"] == edge)
        print("%s: %d pins on the %s edge" % (level, count, edge))
    for departure in departures:
        print("FAIL %s: %s" % (level, departure))
    if departures:
        print("PIN ORDER CHECK FAILED: %d departure(s) from the pin plan of %s" % (len(departures), level))
        sys.exit(1)
    if len(sys.argv) == 5:
        write_table(sys.argv[4], level, sys.argv[3], pins, orders)
    print("PIN ORDER CHECK PASSED: %d pins of %s in the order of its pin plan" % (len(pins), level))


main()
