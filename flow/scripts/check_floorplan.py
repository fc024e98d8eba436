# ----------------------------------------------------------------------------
# check_floorplan.py
# Holds the placed block to the floorplan targets
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

import odb

# ==== Targets ====

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.1
TABLE_BAND = (0.28, 0.62)
MIN_PIN_CHANNEL_UM = 6.8
TOP_LAYER = "M7"
TABLE_MASTER = "fakeram7_256x34"
META_MASTER = "fakeram7_128x64"
TABLES_PER_LANE = (2, 3)
TURNED = {"R90", "R270", "MXR90", "MYR90"}
SCAN_CHAINS = 8
SCAN_MASTER = "SDFH"
STITCH_FACTOR = 1.5
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")

# Spare clusters: the mix of one cluster by master, the share of the
# standard-cell area and the port channels kept free along three edges
SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z0-9_]+?)_(\d+)$")
SPARE_MIX = {
    "INVx1_ASAP7_75t_R": 3, "BUFx2_ASAP7_75t_R": 2, "NAND2x1_ASAP7_75t_R": 2, "NOR2x1_ASAP7_75t_R": 2,
    "AOI21x1_ASAP7_75t_R": 1, "OAI21x1_ASAP7_75t_R": 1, "AOI22x1_ASAP7_75t_R": 1, "OAI22x1_ASAP7_75t_R": 1,
    "XOR2x1_ASAP7_75t_R": 1, "XNOR2x1_ASAP7_75t_R": 1, "AO22x1_ASAP7_75t_R": 1, "SDFHx1_ASAP7_75t_R": 2,
    "BUFx2_ASAP7_75t_L": 1, "NAND2x1_ASAP7_75t_L": 1, "NOR2x1_ASAP7_75t_L": 1,
    "TIELOx1_ASAP7_75t_R": 1, "TIEHIx1_ASAP7_75t_R": 1,
}
SPARE_SHARE_PCT = (1.2, 1.8)
PORT_CHANNEL_UM = 10.8


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, item, detail=""):
        if condition:
            self.passed += 1
            print(f"PASS  {item}  {detail}")
        else:
            self.failed += 1
            print(f"FAIL  {item}  {detail}")


def load_block(path):
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def make_setting(path, name):
    pattern = re.compile(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                return match.group(1)
    return None


def macros_by_role(block):
    tables = {}
    meta = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name == TABLE_MASTER:
            match = re.search(r"u_lane_([01])\W", inst.getName())
            lane = int(match.group(1)) if match else None
            tables.setdefault(lane, []).append(inst)
        elif name == META_MASTER:
            meta.append(inst)
    return tables, meta


# ==== Fault planting ====

def feed(inst, net):
    scan_input = inst.findITerm("SI")
    scan_input.disconnect()
    scan_input.connect(net)


def move_to_north(block, name):
    die = block.getDieArea()
    bterm = block.findBTerm(name)
    for pin in list(bterm.getBPins()):
        shapes = [(box.getTechLayer(), box.xMin(), box.xMax(), box.yMax() - box.yMin()) for box in pin.getBoxes()]
        odb.dbBPin.destroy(pin)
        moved = odb.dbBPin.create(bterm)
        for layer, left, right, height in shapes:
            odb.dbBox.create(moved, layer, left, die.yMax() - height, right, die.yMax())
        moved.setPlacementStatus("PLACED")


def plant_scan_faults(block):
    chains = [trace_chain(block, index)[0] for index in range(SCAN_CHAINS)]

    # Chain 1 open at position 500
    chains[1][500].findITerm("SI").disconnect()

    # Chain 3 in name order, both ends kept
    order = [chains[3][0]] + sorted(chains[3][1:-1], key=lambda inst: inst.getName()) + [chains[3][-1]]
    for previous, inst in zip(order, order[1:]):
        feed(inst, previous.findITerm("QN").getNet())

    # Position 500 of chain 6 moved behind position 500 of chain 7
    moved = chains[6][500]
    feed(chains[6][501], moved.findITerm("SI").getNet())
    feed(moved, chains[7][500].findITerm("QN").getNet())
    feed(chains[7][501], moved.findITerm("QN").getNet())

    move_to_north(block, "scan_out[5]")
    return ("chain 1 open at position 500, chain 3 in name order, "
            "a flop of chain 6 moved into chain 7, scan_out[5] on the north edge")


def spare_clusters(block):
    clusters = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), []).append(inst)
    return clusters


def plant_spare_faults(block, chain):
    clusters = spare_clusters(block)
    moved, opened, removed = sorted(clusters)[:3]
    dbu = block.getDbUnitsPerMicron()

    # First cluster moved into the pin channel of a curve table
    tables, _ = macros_by_role(block)
    sram = tables[0][0].getBBox()
    left = min(inst.getBBox().xMin() for inst in clusters[moved])
    bottom = min(inst.getBBox().yMin() for inst in clusters[moved])
    for inst in clusters[moved]:
        held = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        x, y = inst.getLocation()
        inst.setLocation(sram.xMax() + dbu // 2 + x - left, sram.yMin() + 5 * dbu + y - bottom)
        inst.setDoNotTouch(held)

    # One NAND2 input of the second cluster left open. Tie nets and gates are
    # dont_touch, which odb enforces on every connection.
    for name in (f"spare_c{opened}_high", f"spare_c{removed}_low"):
        block.findNet(name).setDoNotTouch(False)
    gate = block.findInst(f"spare_c{opened}_nand2_0")
    gate.setDoNotTouch(False)
    gate.findITerm("A").disconnect()
    gate.setDoNotTouch(True)

    # The XOR2 of the third cluster removed
    gate = block.findInst(f"spare_c{removed}_xor2_0")
    gate.setDoNotTouch(False)
    odb.dbInst.destroy(gate)
    for name in (f"spare_c{opened}_high", f"spare_c{removed}_low"):
        block.findNet(name).setDoNotTouch(True)

    # A spare flop of the given chain bypassed
    position = next(index for index, inst in enumerate(chain[1:-1], 1) if inst.getName().startswith("spare_"))
    bypassed = chain[position]
    feed(chain[position + 1], bypassed.findITerm("SI").getNet())
    bypassed.findITerm("SI").disconnect()
    return (f"spare cluster {moved} in the pin channel of {tables[0][0].getName()}, "
            f"spare_c{opened}_nand2_0/A open, spare_c{removed}_xor2_0 removed, "
            f"{bypassed.getName()} bypassed in chain 2")


def plant_fault(build, placed):
    path = os.path.join(build, "results", placed)
    db, block = load_block(path)
    tables, meta = macros_by_role(block)
    table = tables[0][0]
    table.setPlacementStatus("PLACED")
    table.setOrient("R90")
    table.setPlacementStatus("FIRM")
    box = meta[0].getBBox()
    meta[0].setPlacementStatus("PLACED")
    meta[0].setLocation(box.xMin(), box.yMin() - 3 * block.getDbUnitsPerMicron())
    meta[0].setPlacementStatus("FIRM")
    chain = trace_chain(block, 2)[0]
    scan = plant_scan_faults(block)
    spares = plant_spare_faults(block, chain)
    odb.write_db(db, path)
    print(f"planted: {table.getName()} turned R90, {meta[0].getName()} lowered by 3 um, {scan}, {spares}")


# ==== Checks ====

def check_utilization(check, build, record):
    _, block = load_block(os.path.join(build, "results", "2_3_scan.odb"))
    area = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts())
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    measured = 100.0 * area / core_area
    check.expect(abs(measured - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 "utilization at global placement", f"{measured:.2f}% (target {UTILIZATION_PCT}% +-1)")
    check.expect(float(record["target_utilization_pct"]) == UTILIZATION_PCT,
                 "flow utilization setting", f"{record['target_utilization_pct']}%")


def check_outline(check, block, record):
    core = block.getCoreArea()
    width = um(block, core.dx())
    height = um(block, core.dy())
    aspect = width / height
    check.expect(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                 "core aspect ratio", f"{width:.3f} x {height:.3f} um = {aspect:.3f} (target 1.6 +-0.1)")
    check.expect(abs(float(record["target_aspect_ratio"]) - ASPECT_RATIO) < 1e-9,
                 "flow aspect setting", f"{record['target_aspect_ratio']}")


def on_grid(value, origin, pitch):
    return (value - origin) % pitch == 0


def check_macros(check, block):
    core = block.getCoreArea()
    width = core.dx()
    tables, meta = macros_by_role(block)
    site_width = block.getRows()[0].getSite().getWidth()
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    m4_grid = block.findTrackGrid(block.getTech().findLayer("M4"))
    m4_y = m4_grid.getGridY() if m4_grid else []

    lanes_ok = set(tables) == {0, 1} and len(tables[0]) == len(tables[1]) \
        and len(tables[0]) in TABLES_PER_LANE and len(meta) == 1
    check.expect(lanes_ok, "curve tables and metadata SRAM found",
                 f"lane 0: {len(tables.get(0, []))}, lane 1: {len(tables.get(1, []))}, metadata: {len(meta)}")
    if not lanes_ok:
        return

    everything = tables[0] + tables[1] + meta
    for inst in everything:
        name = inst.getName()
        box = inst.getBBox()
        orient = inst.getOrient()
        check.expect(orient == "MY", f"{name} orientation", orient)
        check.expect(orient not in TURNED, f"{name} not turned by 90 degrees", orient)
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed",
                     inst.getPlacementStatus())
        check.expect(box.xMin() % grid == 0 and box.yMin() % grid == 0 and on_grid(box.xMin(), core.xMin(), site_width),
                     f"{name} on manufacturing and site grid", f"({um(block, box.xMin()):.3f}, {um(block, box.yMin()):.3f})")

        # Pin side: every signal pin on the east edge, and on an M4 track
        signal = [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
        east = all(term.getBBox().xMax() == box.xMax() for term in signal)
        check.expect(east and signal, f"{name} pins face east", f"{len(signal)} pins")
        centres = {(term.getBBox().yMin() + term.getBBox().yMax()) // 2 for term in signal}
        check.expect(m4_y and centres <= set(m4_y), f"{name} pins on M4 tracks")

        # Pin channel: free width east of the pin edge, up to the next
        # SRAM that shares rows with this one, or the core edge
        limit = core.xMax()
        for other in everything:
            other_box = other.getBBox()
            overlaps = other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin()
            if other is not inst and overlaps and other_box.xMin() >= box.xMax():
                limit = min(limit, other_box.xMin())
        channel = um(block, limit - box.xMax())
        check.expect(channel >= MIN_PIN_CHANNEL_UM, f"{name} pin channel", f"{channel:.2f} um (at least {MIN_PIN_CHANNEL_UM})")

    for lane, edge in ((0, "north"), (1, "south")):
        for inst in tables[lane]:
            box = inst.getBBox()
            flush = box.yMax() == core.yMax() if edge == "north" else box.yMin() == core.yMin()
            check.expect(flush, f"{inst.getName()} against the {edge} edge")
            start = (box.xMin() - core.xMin()) / width
            end = (box.xMax() - core.xMin()) / width
            check.expect(start >= TABLE_BAND[0] - 1e-6 and end <= TABLE_BAND[1] + 1e-6,
                         f"{inst.getName()} within the table band", f"{100 * start:.1f}% to {100 * end:.1f}% of the width")
        rows = {inst.getBBox().yMin() for inst in tables[lane]}
        check.expect(len(rows) == 1, f"lane {lane} tables in one row")

    box = meta[0].getBBox()
    check.expect(box.yMax() == core.yMax(), f"{meta[0].getName()} against the north edge")
    check.expect(box.xMax() - core.xMin() <= width / 3, f"{meta[0].getName()} in the western third",
                 f"east edge at {100 * (box.xMax() - core.xMin()) / width:.1f}% of the width")


def edge_of(die, box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


def check_pins(check, block):
    die = block.getDieArea()
    edges = {}
    supply_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        box = bterm.getBBox()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                supply_layers.update(shape.getTechLayer().getName() for shape in pin.getBoxes())
            continue
        edges[name] = (edge_of(die, box), box)
    wanted = {"s_axis": "west", "m_axis": "east"}
    misplaced = []
    for name, (side, _) in edges.items():
        prefix = re.match(r"^(s_axis|m_axis)_", name)
        expected = wanted[prefix.group(1)] if prefix else "south"
        if side != expected:
            misplaced.append(f"{name} on {side}")
    check.expect(edges and not misplaced, "pins on their edges", ", ".join(misplaced[:5]))
    check.expect(supply_layers == {TOP_LAYER}, "supply pins on the M7 straps", " ".join(sorted(supply_layers)))
    for bus in ("s_axis_tdata", "m_axis_tdata"):
        heights = [edges.get(f"{bus}[{bit}]", (None, None))[1] for bit in range(96)]
        ordered = all(heights) and all(heights[bit].yMin() > heights[bit + 1].yMin() for bit in range(95))
        check.expect(ordered, f"{bus} in bit order", "bit 0 north, bit 95 south")


def check_layers(check, block, record, config):
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    check.expect(make_setting(config, "MAX_ROUTING_LAYER") == TOP_LAYER, "MAX_ROUTING_LAYER in the ORFS config",
                 str(make_setting(config, "MAX_ROUTING_LAYER")))
    check.expect(record.get("max_routing_layer") == TOP_LAYER, "top routing layer of the flow",
                 str(record.get("max_routing_layer")))
    above = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    above.add(bterm.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer and layer.getRoutingLevel() > top:
                    above.add(net.getName())
    check.expect(not above, f"nothing above {TOP_LAYER}", ", ".join(sorted(above)[:5]))


# ==== Scan chains ====

def scan_loads(net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    inputs = []
    ports = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm for bterm in current.getBTerms() if bterm.getName().startswith("scan_out[")]
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            if master.startswith(SCAN_MASTER) and term.getMTerm().getName() == "SI":
                inputs.append(term)
            elif PASS_THROUGH.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return inputs, ports


def trace_chain(block, index):
    """Flops from scan_in[index] in shift order, the scan_out port reached, and what broke the trace."""
    flops = []
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        return flops, None, f"scan_in[{index}] missing or open"
    net = start.getNet()
    on_chain = set()
    while True:
        inputs, ports = scan_loads(net)
        where = flops[-1].getName() if flops else f"scan_in[{index}]"
        if len(inputs) + len(ports) != 1:
            return flops, None, f"{where} reaches {len(inputs)} scan inputs and {len(ports)} scan outputs"
        if ports:
            return flops, ports[0], ""
        inst = inputs[0].getInst()
        if inst.getId() in on_chain:
            return flops, None, f"loop at {inst.getName()}"
        on_chain.add(inst.getId())
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
        if net is None:
            return flops, None, f"{inst.getName()} has QN open"


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def stitch_length(block, flops, scan_in, scan_out):
    points = [centre(scan_in.getBBox())] + [centre(inst.getBBox()) for inst in flops] + [centre(scan_out.getBBox())]
    return sum(um(block, abs(x1 - x0) + abs(y1 - y0)) for (x0, y0), (x1, y1) in zip(points, points[1:]))


def check_scan(check, block):
    die = block.getDieArea()
    core = block.getCoreArea()
    scan_flops = {inst.getId() for inst in block.getInsts() if inst.getMaster().getName().startswith(SCAN_MASTER)}
    ports = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))

    # Stitch bound from the core, the flops and the chains
    core_area = um(block, core.dx()) * um(block, core.dy())
    bound = STITCH_FACTOR * 2 / SCAN_CHAINS * (core_area * len(scan_flops) / 3) ** 0.5

    traced = {}
    covered = set()
    for index in range(SCAN_CHAINS):
        flops, scan_out, problem = trace_chain(block, index)
        covered.update(inst.getId() for inst in flops)
        wanted = f"scan_out[{index}]"
        complete = scan_out is not None and scan_out.getName() == wanted
        if scan_out is not None and not complete:
            problem = f"ends at {scan_out.getName()}"
        check.expect(complete, f"scan chain {index} from scan_in[{index}] to {wanted}",
                     f"{len(flops):,} flops" + (f", {problem}" if problem else ""))
        if complete:
            traced[index] = flops

    left_out = len(scan_flops - covered)
    check.expect(ports == SCAN_CHAINS and len(traced) == SCAN_CHAINS and not left_out and scan_flops,
                 f"{SCAN_CHAINS} scan chains over every scan flop",
                 f"{ports} scan_in ports, {len(traced)} chains traced, {len(scan_flops):,} scan flops, "
                 f"{left_out:,} on no chain")

    covered_flops = covered
    lengths = [len(flops) for flops in traced.values()]
    check.expect(lengths and max(lengths) - min(lengths) <= 1, "scan chain lengths within one flop",
                 f"{min(lengths):,} to {max(lengths):,} flops" if lengths else "no chain traced")

    for index in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        edges = [edge_of(die, term.getBBox()) if term is not None else "missing" for term in (scan_in, scan_out)]
        check.expect(edges == ["south", "south"], f"scan chain {index} pins on the south edge",
                     f"scan_in {edges[0]}, scan_out {edges[1]}")
        if index in traced and scan_in is not None and scan_out is not None:
            length = stitch_length(block, traced[index], scan_in, scan_out)
            check.expect(length <= bound, f"scan chain {index} stitch length", f"{length:,.0f} um (bound {bound:,.0f} um)")
        else:
            check.expect(False, f"scan chain {index} stitch length", "chain not traced")
    return covered_flops


# ==== Spare cells ====

def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term.getInst()
    return None


def upstream(net, through, limit=64):
    """Port names and the first cell not matching through, walking drivers up from a net."""
    for _ in range(limit):
        if net is None:
            return None, None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports, None
        inst = driver_of(net)
        if inst is None or not through.match(inst.getMaster().getName()):
            return None, inst
        net = next((term.getNet() for term in inst.getITerms() if term.isInputSignal()), None)
    return None, None


def overlaps(box, area):
    x0, y0, x1, y1 = area
    return box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1


def check_spares(check, block, record, chained):
    clusters = spare_clusters(block)
    stray = [inst.getName() for inst in block.getInsts()
             if inst.getName().startswith("spare_") and not SPARE_NAME.match(inst.getName())]
    expected = int(record["clusters"])
    check.expect(len(clusters) == expected and not stray, "spare clusters",
                 f"{len(clusters)} found, {expected} placed by the spare stage"
                 + (f", unparsed names {', '.join(stray[:3])}" if stray else ""))
    if not clusters:
        return

    # Mix and share
    mixed = []
    spare_area = 0.0
    for index, insts in sorted(clusters.items()):
        masters = {}
        for inst in insts:
            name = inst.getMaster().getName()
            masters[name] = masters.get(name, 0) + 1
            spare_area += area_um2(block, inst.getMaster())
        if masters != SPARE_MIX:
            missing = [f"{masters.get(name, 0)} of {count} {name}" for name, count in SPARE_MIX.items()
                       if masters.get(name, 0) != count]
            extra = [f"{masters[name]} {name}" for name in masters if name not in SPARE_MIX]
            mixed.append(f"cluster {index}: " + ", ".join(missing + extra))
    check.expect(not mixed, "spare cluster mix",
                 "; ".join(mixed[:3]) if mixed else f"{len(clusters)} clusters of {sum(SPARE_MIX.values())} cells")
    cell_area = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and not inst.getName().startswith("spare_")
                    and not re.match(r"^(TAPCELL|DECAP|FILLER)", inst.getMaster().getName()))
    share = 100.0 * spare_area / cell_area
    check.expect(SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1], "spare share of the standard-cell area",
                 f"{spare_area:.1f} of {cell_area:.1f} um2, {share:.2f}% "
                 f"({SPARE_SHARE_PCT[0]}% to {SPARE_SHARE_PCT[1]}%)")

    # Keep-outs
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    channel = int(MIN_PIN_CHANNEL_UM * dbu)
    band = int(PORT_CHANNEL_UM * dbu)
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    pin_channels = [(inst.getName(), (inst.getBBox().xMax(), inst.getBBox().yMin(),
                                      inst.getBBox().xMax() + channel, inst.getBBox().yMax())) for inst in srams]
    port_channels = [("west", (core.xMin(), core.yMin(), core.xMin() + band, core.yMax())),
                     ("east", (core.xMax() - band, core.yMin(), core.xMax(), core.yMax())),
                     ("south", (core.xMin(), core.yMin(), core.xMax(), core.yMin() + band))]
    for item, areas in (("SRAM pin channels", pin_channels), ("port channels", port_channels)):
        inside = []
        for index, insts in sorted(clusters.items()):
            hit = next((name for name, area in areas if any(overlaps(inst.getBBox(), area) for inst in insts)), None)
            if hit:
                inside.append(f"cluster {index} in {hit}")
        check.expect(not inside, f"spare clusters clear of the {item}", "; ".join(inside[:3]))

    # Tie-off, held gates, scan enable and clock of the flops
    floating = []
    tied = 0
    held = []
    scan_enable = []
    clocks = []
    for index, insts in sorted(clusters.items()):
        ties = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("TIE")}
        for inst in insts:
            master = inst.getMaster().getName()
            flop = master.startswith(SCAN_MASTER)
            if inst.isDoNotTouch() == flop:
                held.append(inst.getName())
            for term in inst.getITerms():
                if not term.isInputSignal():
                    continue
                pin = term.getMTerm().getName()
                net = term.getNet()
                if flop and pin == "SE":
                    ports, _ = upstream(net, re.compile(r"^(BUF|HB)"))
                    if ports != ["scan_en"]:
                        scan_enable.append(inst.getName())
                elif flop and pin == "CLK":
                    _, gate = upstream(net, re.compile(r"^(BUF|HB)"))
                    if gate is None or not gate.getMaster().getName().startswith("ICG"):
                        clocks.append(inst.getName())
                elif flop and pin == "SI":
                    continue
                elif net is None or driver_of(net) is None or driver_of(net).getName() not in ties:
                    floating.append(f"{inst.getName()}/{pin}")
                else:
                    tied += 1
    check.expect(not floating, "spare inputs tied within their cluster",
                 ", ".join(floating[:3]) if floating else f"{tied:,} inputs on the cluster's ties")
    check.expect(not held, "spare gates dont_touch, spare flops free", ", ".join(held[:3]))
    check.expect(not scan_enable, "spare flops on scan_en", ", ".join(scan_enable[:3]))
    check.expect(not clocks, "spare flops clocked behind a clock gate", ", ".join(clocks[:3]))

    flops = [inst for insts in clusters.values() for inst in insts if inst.getMaster().getName().startswith(SCAN_MASTER)]
    unchained = [inst.getName() for inst in flops if inst.getId() not in chained]
    check.expect(flops and not unchained, "spare flops on the scan chains",
                 f"{len(flops)} spare flops" + (f", {len(unchained)} on no chain: {', '.join(sorted(unchained)[:20])}"
                                                if unchained else ""))


def main():
    arguments = [word for word in sys.argv[1:] if word != "--"]
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--placed", default="3_4_detail_place.odb")
    parser.add_argument("--plant-fault", action="store_true")
    options = parser.parse_args(arguments)

    if options.plant_fault:
        plant_fault(options.build, options.placed)
        return 0

    check = Checker()
    with open(os.path.join(options.build, "reports", "floorplan.json")) as handle:
        record = json.load(handle)
    _, block = load_block(os.path.join(options.build, "results", options.placed))
    check_utilization(check, options.build, record)
    check_outline(check, block, record)
    check_macros(check, block)
    check_pins(check, block)
    check_layers(check, block, record, options.config)
    chained = check_scan(check, block)
    with open(os.path.join(options.build, "reports", "spares.json")) as handle:
        check_spares(check, block, json.load(handle), chained)
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed or not check.passed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"check_floorplan: could not run: {error!r}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
