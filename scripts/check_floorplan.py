import argparse
import os
import re
import sys
import tomllib
import traceback

import odb

# TARGETS
BANK_UTILISATION_PCT = 53.0  # cells, taps and macros over the core, once routed
BANK_UTILISATION_TOLERANCE_PCT = 5.0  # the tree, hold buffers and routing add 2 to 3 points later
MAX_CHANNEL_UM = 12.0
MAX_CHAIN_FLOPS = 800
FIFO_STRIP_UM = (20.0, 30.0)  # writer strip beside the log FIFO column, about 25 um
PIN_GROUP_UM = 50.0  # bank pins lie within this distance of the bank edge nearest the centre line
PIN_DISTANCE_TOLERANCE_UM = 0.1  # bank pin groups about the die's centre line

BANK_ORIENTATIONS = {"u_bank0": ("R0", "NE"), "u_bank1": ("MX", "SE"),
                     "u_bank2": ("MY", "NW"), "u_bank3": ("R180", "SW")}
MAPPING_MASTER = "fakeram_256x128"
FIFO_MASTER = "fakeram7_64x256"
SOUTH_PORTS = re.compile(r"^(in_|out_|clk$)")
NORTH_PORTS = re.compile(r"^(log_|lite_|rst_n$|scan_)")

# Scan chains of the top: 0 to 23 through the banks (six each), 24 to 38 the spine's clk
# registers and 39 its lite_clk registers.
BANK_CHAINS = 6
SPINE_CLK_CHAINS = list(range(24, 39))
SPINE_LITE_CHAINS = [39]

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []
passes = []


def fail(area, message):
    failures.append(f"FAIL {area}: {message}")
    print(failures[-1])


def passed(area, message):
    passes.append(area)
    print(f"PASS {area}: {message}")


def note(area, message):
    print(f"NOTE {area}: {message}")


def um(value):
    return value / DBU


def clean(name):
    return name.replace("\\", "")


def layer_rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def is_macro(inst):
    return inst.getMaster().isBlock()


def gap(box, other):
    """Largest clearance between two boxes along x or y; negative when they overlap."""
    dx = max(other.xMin() - box.xMax(), box.xMin() - other.xMax())
    dy = max(other.yMin() - box.yMax(), box.yMin() - other.yMax())
    return max(dx, dy)


def signal_pin_boxes(inst):
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, rect in iterm.getGeometries():
            boxes.append((clean(iterm.getMTerm().getName()), layer.getName(), rect))
    return boxes


def pin_edges(inst):
    """The edges of the instance that its signal pins touch (N, S, E, W)."""
    box = inst.getBBox()
    edges = set()
    for _, _, rect in signal_pin_boxes(inst):
        distance = {"W": rect.xMin() - box.xMin(), "E": box.xMax() - rect.xMax(),
                    "S": rect.yMin() - box.yMin(), "N": box.yMax() - rect.yMax()}
        edges.add(min(distance, key=distance.get))
    return edges


# NETLIST TRACING
def single_input_cell(inst):
    """Buffers and inverters: one signal input, one output."""
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1 and not is_macro(inst)


def sinks_through_buffers(net, depth=0):
    """Input pins and ports that a net reaches through buffers and inverters."""
    sinks = []
    if net is None or depth > 20:
        return sinks
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if single_input_cell(inst) and not is_flop(inst):
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
            sinks += sinks_through_buffers(output.getNet(), depth + 1)
        else:
            sinks.append(iterm)
    sinks += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return sinks


def driver_through_buffers(net, depth=0):
    """The instance or port that drives a net, back through buffers and inverters."""
    if net is None or depth > 20:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if single_input_cell(inst) and not is_flop(inst):
                source = [term for term in inst.getITerms() if term.isInputSignal()][0]
                return driver_through_buffers(source.getNet(), depth + 1)
            return inst
    return None


def clock_source(net, depth=0):
    """The port that clocks a net, back through buffers, inverters and clock gates."""
    if net is None or depth > 40:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return clean(bterm.getName())
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        clock_inputs = [term for term in inst.getITerms()
                        if term.isInputSignal() and term.getMTerm().getName() in ("CLK", "A")]
        if clock_inputs:
            return clock_source(clock_inputs[0].getNet(), depth + 1)
    return None


def is_flop(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(("ICG", "DHL", "DLL")):
        return False
    return master.findMTerm("CLK") is not None


def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def flop_output(inst):
    for name in ("QN", "Q"):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def port_bit(bterm):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", clean(bterm.getName()))
    return (match.group(1), int(match.group(2))) if match else (clean(bterm.getName()), None)


# CHECKS
def check_utilisation(block, level):
    core = block.getCoreArea()
    core_area = um(core.dx()) * um(core.dy())
    used = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
               for inst in block.getInsts() if inst.isPlaced())
    utilisation = 100.0 * used / core_area
    if level != "cgn_bank":
        note("utilisation", f"{utilisation:.2f}% of the core, macros counted (no target at this level)")
        return
    low = BANK_UTILISATION_PCT - BANK_UTILISATION_TOLERANCE_PCT
    high = BANK_UTILISATION_PCT + BANK_UTILISATION_TOLERANCE_PCT
    if low <= utilisation <= high:
        passed("utilisation", f"{utilisation:.2f}%, target {BANK_UTILISATION_PCT:.0f} +/- "
                              f"{BANK_UTILISATION_TOLERANCE_PCT:.0f}%")
    else:
        fail("utilisation", f"{utilisation:.2f}% of the core, outside {low:.0f} to {high:.0f}%")


def check_keepouts(block, macros, halo):
    errors = 0
    for index, macro in enumerate(macros):
        box = macro.getBBox()
        die = block.getDieArea()
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            fail("keep-out", f"{clean(macro.getName())} extends beyond the die")
            errors += 1
        for other in macros[index + 1:]:
            if gap(box, other.getBBox()) < 0:
                fail("keep-out", f"{clean(macro.getName())} overlaps {clean(other.getName())}")
                errors += 1
    nearest = None
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for macro in macros:
            clearance = gap(cell, macro.getBBox())
            if clearance < DBU * halo - 1:
                fail("keep-out", f"{clean(inst.getName())} stands {um(clearance):.3f} um from "
                                 f"{clean(macro.getName())}, keep-out {halo:.2f} um")
                errors += 1
                if errors > 20:
                    return
            if nearest is None or clearance < nearest:
                nearest = clearance
    if errors == 0:
        measured = f"nearest cell {um(nearest):.3f} um" if nearest is not None else "no placed cells"
        passed("keep-out", f"{len(macros)} macros, keep-out {halo:.2f} um, {measured}")


def check_layers(block, limits, settings):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    if top_layer is None or supply_layer is None:
        fail("layers", "the limits give no [routing] top_layer and top_supply_layer")
        return
    errors = 0
    if settings.max_routing_layer is not None and layer_rank(settings.max_routing_layer) > layer_rank(top_layer):
        fail("layers", f"the flow routes up to {settings.max_routing_layer}, above {top_layer}")
        errors += 1
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if layer_rank(box.getTechLayer().getName()) > layer_rank(top_layer):
                    fail("layers", f"port {clean(bterm.getName())} on {box.getTechLayer().getName()}, "
                                   f"above {top_layer}")
                    errors += 1
    wired = 0
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer() if not box.isVia() else None
                    if layer is not None and layer_rank(layer.getName()) > layer_rank(supply_layer):
                        fail("layers", f"supply wire of {net.getName()} on {layer.getName()}, "
                                       f"above {supply_layer}")
                        return
        elif net.getWire() is not None:
            wired += 1
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getType() == "ROUTING" and \
                        layer_rank(layer.getName()) > layer_rank(top_layer):
                    fail("layers", f"net {clean(net.getName())} routed on {layer.getName()}, above {top_layer}")
                    return
    if errors == 0:
        routed = f"{wired} routed nets" if wired else "no signal wires yet"
        setting = settings.max_routing_layer or "not given"
        passed("layers", f"signals to {top_layer} (flow setting {setting}, {routed}), "
                         f"supplies to {supply_layer}")


def check_bank_pins(block):
    die = block.getDieArea()
    errors = 0
    lowest = highest = None
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                count += 1
                lowest = box.yMin() if lowest is None else min(lowest, box.yMin())
                highest = box.yMax() if highest is None else max(highest, box.yMax())
                if box.xMin() != die.xMin():
                    fail("pins", f"{clean(bterm.getName())} is not on the west (spine-facing) edge")
                    errors += 1
                elif box.yMax() - die.yMin() > PIN_GROUP_UM * DBU:
                    fail("pins", f"{clean(bterm.getName())} lies beyond the {PIN_GROUP_UM:.0f} um "
                                 f"at the south end of the west edge")
                    errors += 1
        if not bterm.getBPins():
            fail("pins", f"{clean(bterm.getName())} has no pin")
            errors += 1
    if count == 0:
        fail("pins", "no placed pins")
    elif errors == 0:
        passed("pins", f"{count} pins on the west edge, y {um(lowest):.3f} to {um(highest):.3f} um "
                       f"of {um(die.dy()):.3f} um")


def check_top_ports(block):
    die = block.getDieArea()
    errors = 0
    counts = {"S": 0, "N": 0}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = clean(bterm.getName())
        wanted = "S" if SOUTH_PORTS.match(name) else "N" if NORTH_PORTS.match(name) else None
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if wanted is None:
            fail("pins", f"port {name} belongs to no edge")
            errors += 1
            continue
        if not boxes:
            fail("pins", f"port {name} has no pin")
            errors += 1
            continue
        for box in boxes:
            edge = "S" if box.yMin() == die.yMin() else "N" if box.yMax() == die.yMax() else "other"
            if edge != wanted:
                fail("pins", f"port {name} on the {edge} edge, wanted {wanted}")
                errors += 1
            else:
                counts[edge] += 1
    if errors == 0:
        passed("pins", f"{counts['S']} packet and clock ports south, {counts['N']} log and control ports north")


def check_top_bank_pins(block, banks):
    die = block.getDieArea()
    centre_line = (die.yMin() + die.yMax()) / 2
    spine_centre = (die.xMin() + die.xMax()) / 2
    tech = block.getDataBase().getTech()
    tracks = {}
    nearest = {}
    errors = 0
    for bank in banks:
        name = clean(bank.getName())
        box = bank.getBBox()
        facing = "W" if (box.xMin() + box.xMax()) / 2 > spine_centre else "E"
        edges = pin_edges(bank)
        if edges != {facing}:
            fail("pins", f"{name} has pins on {''.join(sorted(edges))}, wanted only {facing} (spine side)")
            errors += 1
        near_edge = box.yMin() if box.yMin() > centre_line else box.yMax()
        off_track = []
        for pin, layer, rect in signal_pin_boxes(bank):
            distance = abs((rect.yMin() + rect.yMax()) / 2 - centre_line)
            nearest[name] = min(nearest.get(name, distance), distance)
            if max(abs(rect.yMin() - near_edge), abs(rect.yMax() - near_edge)) > PIN_GROUP_UM * DBU:
                fail("pins", f"{name}/{pin} lies beyond the {PIN_GROUP_UM:.0f} um of the bank nearest "
                             f"the die's centre line")
                errors += 1
                break
            if layer not in tracks:
                grid = block.findTrackGrid(tech.findLayer(layer))
                tracks[layer] = set(grid.getGridY()) if grid is not None else set()
            if (rect.yMin() + rect.yMax()) // 2 not in tracks[layer]:
                off_track.append(pin)
        if off_track:
            fail("pins", f"{name} has {len(off_track)} pins off the routing tracks, first {off_track[0]}")
            errors += 1
    if len(nearest) == len(banks) and max(nearest.values()) - min(nearest.values()) > DBU * PIN_DISTANCE_TOLERANCE_UM:
        fail("pins", "bank pin groups stand at unequal distances from the centre line: "
             + ", ".join(f"{name} {um(value):.3f} um" for name, value in nearest.items()))
        errors += 1
    if errors == 0:
        passed("pins", "bank pins face the spine, on track, nearest "
               + ", ".join(f"{name} {um(value):.3f}" for name, value in nearest.items())
               + " um from the centre line")


def columns_of(macros):
    columns = {}
    for macro in macros:
        columns.setdefault(macro.getBBox().xMin(), []).append(macro)
    return [columns[x] for x in sorted(columns)]


def check_bank_macros(macros):
    mapping = [macro for macro in macros if macro.getMaster().getName() == MAPPING_MASTER]
    columns = columns_of(mapping)
    if len(mapping) != 8 or len(columns) != 4 or any(len(column) != 2 for column in columns):
        fail("orientation", f"expected 8 mapping macros in 4 columns of 2, found {len(mapping)} "
                            f"in {len(columns)} columns")
        return
    errors = 0
    sides = []
    for column in columns:
        edges = set().union(*(pin_edges(macro) for macro in column))
        orients = {macro.getOrient() for macro in column}
        if len(edges) != 1 or len(orients) != 1:
            fail("orientation", f"column at x {um(column[0].getBBox().xMin()):.3f} um mixes "
                                f"orientations {sorted(orients)}")
            errors += 1
        sides.append(edges)
        lower, upper = sorted((macro.getBBox() for macro in column), key=lambda box: box.yMin())
        if not DBU <= upper.yMin() - lower.yMax() <= 3 * DBU:
            fail("orientation", f"column at x {um(column[0].getBBox().xMin()):.3f} um stacks its macros "
                                f"{um(upper.yMin() - lower.yMax()):.3f} um apart, not 1 to 3 um")
            errors += 1
    for left, right in ((0, 1), (2, 3)):
        if sides[left] != {"E"} or sides[right] != {"W"}:
            names = ", ".join(clean(macro.getName()) for macro in columns[left] + columns[right])
            fail("orientation", f"columns {left} and {right} do not face their pin edges into one "
                                f"channel ({names})")
            errors += 1
    if errors == 0:
        channels = [um(columns[right][0].getBBox().xMin() - columns[left][0].getBBox().xMax())
                    for left, right in ((0, 1), (2, 3))]
        passed("orientation", "mapping column pairs face their channels, "
               + " and ".join(f"{width:.3f} um" for width in channels))


def quadrant(block, inst):
    die = block.getDieArea()
    box = inst.getBBox()
    vertical = "N" if (box.yMin() + box.yMax()) / 2 > (die.yMin() + die.yMax()) / 2 else "S"
    horizontal = "E" if (box.xMin() + box.xMax()) / 2 > (die.xMin() + die.xMax()) / 2 else "W"
    return vertical + horizontal


def check_top_macros(block, banks, macros):
    errors = 0
    for bank in banks:
        name = clean(bank.getName())
        orient, place = BANK_ORIENTATIONS[name]
        if bank.getOrient() != orient or quadrant(block, bank) != place:
            fail("orientation", f"{name} is {bank.getOrient()} in the {quadrant(block, bank)} quadrant, "
                                f"wanted {orient} in {place}")
            errors += 1

    fifos = sorted((macro for macro in macros if macro.getMaster().getName() == FIFO_MASTER),
                   key=lambda macro: macro.getBBox().yMin())
    spine_centre = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
    west_bank = max(bank.getBBox().xMax() for bank in banks if bank.getBBox().xMax() < spine_centre)
    east_bank = min(bank.getBBox().xMin() for bank in banks if bank.getBBox().xMin() > spine_centre)
    if len(fifos) != 2:
        fail("orientation", f"expected 2 log FIFO macros, found {len(fifos)}")
        return
    lower, upper = (fifo.getBBox() for fifo in fifos)
    edges = [pin_edges(fifo) for fifo in fifos]
    # Stacked macros keep a gap for the M4 spacing of the upper one's lowest pin.
    if lower.xMin() != upper.xMin() or not DBU <= upper.yMin() - lower.yMax() <= 3 * DBU:
        fail("orientation", "the log FIFO macros are not stacked in one column 1 to 3 um apart")
        errors += 1
    if fifos[0].getOrient() != fifos[1].getOrient() or edges[0] != edges[1] or len(edges[0]) != 1:
        fail("orientation", "the log FIFO macros differ in orientation or pin edge")
        errors += 1
    elif edges[0] & {"N", "S"}:
        fail("orientation", "the log FIFO pins face north or south, not a strip of the spine")
        errors += 1
    else:
        strip = lower.xMin() - west_bank if edges[0] == {"W"} else east_bank - lower.xMax()
        if not FIFO_STRIP_UM[0] * DBU <= strip <= FIFO_STRIP_UM[1] * DBU:
            fail("orientation", f"the log FIFO pins face a strip of {um(strip):.3f} um, wanted about 25 um")
            errors += 1
    if lower.xMin() < west_bank or lower.xMax() > east_bank:
        fail("orientation", "the log FIFO column is not inside the spine")
        errors += 1
    if upper.yMax() < max(bank.getBBox().yMax() for bank in banks) - DBU:
        fail("orientation", "the log FIFO column is not at the north end of the spine")
        errors += 1
    if errors == 0:
        passed("orientation", "banks R0 NE, MX SE, MY NW, R180 SW; log FIFO macros stacked, "
                              f"pins {''.join(edges[0])} to a {um(strip):.3f} um strip")


def check_channels(banks):
    by_name = {clean(bank.getName()): bank.getBBox() for bank in banks}
    errors = 0
    widths = []
    for north, south in (("u_bank0", "u_bank1"), ("u_bank2", "u_bank3")):
        width = by_name[north].yMin() - by_name[south].yMax()
        widths.append(f"{north}/{south} {um(width):.3f} um")
        if not 0 < width <= MAX_CHANNEL_UM * DBU:
            fail("channels", f"channel between {north} and {south} is {um(width):.3f} um, "
                             f"wanted above 0 and at most {MAX_CHANNEL_UM:.0f} um")
            errors += 1
    spine = by_name["u_bank0"].xMin() - by_name["u_bank2"].xMax()
    if errors == 0:
        passed("channels", ", ".join(widths) + f"; spine {um(spine):.3f} um")


def check_power_join(block, banks):
    """Every M6 supply strap of a bank has an M8 strap of the same net laid over it."""
    straps = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M8":
                    straps.append((net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not straps:
        note("power", "no M8 straps, the power grid is not built yet")
        return
    missed = []
    joined = 0
    for bank in banks:
        # A strap can come as several rectangles at one height: each height counts once.
        bank_straps = {}
        for iterm in bank.getITerms():
            net = iterm.getNet()
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            if net is None:
                fail("power", f"{clean(bank.getName())}/{iterm.getMTerm().getName()} is not connected")
                continue
            for layer, rect in iterm.getGeometries():
                if layer.getName() == "M6":
                    key = (net.getName(), rect.yMin(), rect.yMax())
                    low, high = bank_straps.get(key, (rect.xMin(), rect.xMax()))
                    bank_straps[key] = (min(low, rect.xMin()), max(high, rect.xMax()))
        for (net_name, low_y, high_y), (low_x, high_x) in sorted(bank_straps.items()):
            if any(name == net_name and y0 <= low_y and y1 >= high_y and x0 < high_x and x1 > low_x
                   for name, x0, y0, x1, y1 in straps):
                joined += 1
            else:
                missed.append(f"{clean(bank.getName())} {net_name} y {um(low_y):.3f}")
    if missed:
        fail("power", f"{len(missed)} bank M6 straps have no M8 strap of their net over them, "
                      f"first {missed[0]}")
    elif joined == 0:
        fail("power", "the banks show no M6 supply straps")
    else:
        passed("power", f"{joined} bank M6 straps each under an M8 strap of the same net")


def check_scan(block, level, banks):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    plain = [inst for inst in flops if not is_scan_flop(inst)]
    if plain:
        fail("scan", f"{len(plain)} flops are not scan flops, first {clean(plain[0].getName())}")
    scan_flops = [inst for inst in flops if is_scan_flop(inst)]
    domains = {}
    for inst in scan_flops:
        source = clock_source(inst.findITerm("CLK").getNet())
        domains.setdefault(source, []).append(inst)
    unclocked = [name for name in domains if name not in ("clk", "lite_clk")]
    for name in unclocked:
        fail("scan", f"{len(domains[name])} flops are clocked from {name}, not clk or lite_clk")

    # Chains per domain, from the interface's chain assignment.
    if level == "cgn_bank":
        chains = {"clk": BANK_CHAINS, "lite_clk": 0}
    else:
        chains = {"clk": len(SPINE_CLK_CHAINS), "lite_clk": len(SPINE_LITE_CHAINS)}
    counts = {domain: len(domains.get(domain, [])) for domain in ("clk", "lite_clk")}

    unstitched = [inst for inst in scan_flops
                  if driver_through_buffers(inst.findITerm("SI").getNet()) == inst]
    scan_in = {port_bit(bterm)[1]: bterm for bterm in block.getBTerms() if port_bit(bterm)[0] == "scan_in"}
    scan_out = {port_bit(bterm)[1]: bterm for bterm in block.getBTerms() if port_bit(bterm)[0] == "scan_out"}

    # Bank chains at the top run straight through the bank pins.
    if level == "cgn_top":
        errors = 0
        for bank in banks:
            index = int(clean(bank.getName())[-1])
            for bit in range(BANK_CHAINS):
                chain = BANK_CHAINS * index + bit
                pin_in = bank.findITerm(f"scan_in[{bit}]")
                pin_out = bank.findITerm(f"scan_out[{bit}]")
                port_in = scan_in.get(chain)
                port_out = scan_out.get(chain)
                if port_in is None or pin_in is None or pin_in not in sinks_through_buffers(port_in.getNet()):
                    fail("scan", f"scan_in[{chain}] does not reach {clean(bank.getName())}/scan_in[{bit}]")
                    errors += 1
                if port_out is None or pin_out is None or port_out not in sinks_through_buffers(pin_out.getNet()):
                    fail("scan", f"{clean(bank.getName())}/scan_out[{bit}] does not reach scan_out[{chain}]")
                    errors += 1
        if errors == 0:
            passed("scan", f"chains 0 to {BANK_CHAINS * len(banks) - 1} run through the bank pins")

    if scan_flops and len(unstitched) == len(scan_flops):
        note("scan", f"chains are not stitched yet: {len(scan_flops)} scan flops hold SI on their own output; "
                     "chain lengths and domains are judged by count only")
        for domain in ("clk", "lite_clk"):
            capacity = chains[domain] * MAX_CHAIN_FLOPS
            if counts[domain] > capacity:
                fail("scan", f"{counts[domain]} {domain} flops exceed {chains[domain]} chains of "
                             f"{MAX_CHAIN_FLOPS}")
            elif counts[domain]:
                passed("scan", f"{counts[domain]} {domain} flops fit {chains[domain]} x {MAX_CHAIN_FLOPS} "
                               f"(about {-(-counts[domain] // chains[domain])} a chain)")
        return

    # Stitched chains: from each scan input, from SI to the next SI, to the scan output.
    own = list(range(BANK_CHAINS)) if level == "cgn_bank" else SPINE_CLK_CHAINS + SPINE_LITE_CHAINS
    on_chain = set()
    for chain in own:
        port = scan_in.get(chain)
        if port is None:
            fail("scan", f"no port scan_in[{chain}]")
            continue
        members = []
        net = port.getNet()
        ended = False
        while net is not None and len(members) <= len(scan_flops):
            sinks = [sink for sink in sinks_through_buffers(net)
                     if isinstance(sink, odb.dbBTerm) and port_bit(sink) == ("scan_out", chain)
                     or isinstance(sink, odb.dbITerm) and sink.getMTerm().getName() == "SI"]
            if len(sinks) != 1:
                break
            if isinstance(sinks[0], odb.dbBTerm):
                ended = True
                break
            inst = sinks[0].getInst()
            members.append(inst)
            net = flop_output(inst)
        if not ended:
            fail("scan", f"chain {chain} does not reach scan_out[{chain}] ({len(members)} flops traced)")
            continue
        on_chain.update(inst.getId() for inst in members)
        wanted = "lite_clk" if level == "cgn_top" and chain in SPINE_LITE_CHAINS else "clk"
        foreign = [inst for inst in members if clock_source(inst.findITerm("CLK").getNet()) != wanted]
        if len(members) > MAX_CHAIN_FLOPS:
            fail("scan", f"chain {chain} holds {len(members)} flops, more than {MAX_CHAIN_FLOPS}")
        elif foreign:
            fail("scan", f"chain {chain} mixes in {len(foreign)} flops not on {wanted}, "
                         f"first {clean(foreign[0].getName())}")
        else:
            passed("scan", f"chain {chain}: {len(members)} {wanted} flops")
    missing = [inst for inst in scan_flops if inst.getId() not in on_chain]
    if missing:
        fail("scan", f"{len(missing)} scan flops are on no chain, first {clean(missing[0].getName())}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level.")
    parser.add_argument("database")
    parser.add_argument("--limits", help="signoff limits of the level (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--max-routing-layer", dest="max_routing_layer", help="the flow's top signal layer")
    parser.add_argument("--macro-halo", dest="macro_halo", type=float, default=0.0,
                        help="the flow's keep-out around macros, um")
    settings = parser.parse_args(sys.argv[1:])

    global DBU
    db = odb.dbDatabase.create()
    if not os.path.isfile(settings.database):
        fail("database", f"{settings.database} does not exist")
        return
    odb.read_db(db, settings.database)
    block = db.getChip().getBlock()
    DBU = block.getDbUnitsPerMicron()
    level = block.getName()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    limits_path = settings.limits or os.path.join(root, "signoff", f"{level}.limits.toml")
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    print(f"level {level}, database {settings.database}, limits {limits_path}")

    macros = sorted((inst for inst in block.getInsts() if is_macro(inst)), key=lambda inst: inst.getName())
    unplaced = [inst for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        fail("database", f"{len(unplaced)} instances are not placed, first {clean(unplaced[0].getName())}")
        return
    banks = [inst for inst in macros if inst.getMaster().getName() == "cgn_bank"]

    checks = [lambda: check_utilisation(block, level),
              lambda: check_keepouts(block, macros, settings.macro_halo),
              lambda: check_layers(block, limits, settings)]
    if level == "cgn_bank":
        checks += [lambda: check_bank_pins(block),
                   lambda: check_bank_macros(macros)]
    elif level == "cgn_top":
        if sorted(clean(bank.getName()) for bank in banks) != sorted(BANK_ORIENTATIONS):
            fail("orientation", f"expected banks {', '.join(sorted(BANK_ORIENTATIONS))}")
            return
        checks += [lambda: check_top_ports(block),
                   lambda: check_top_bank_pins(block, banks),
                   lambda: check_top_macros(block, banks, macros),
                   lambda: check_channels(banks),
                   lambda: check_power_join(block, banks)]
    else:
        fail("database", f"unknown level {level}")
        return
    checks.append(lambda: check_scan(block, level, banks))

    for check in checks:
        try:
            check()
        except Exception:
            fail("internal", traceback.format_exc().strip().splitlines()[-1])


DBU = 1000
try:
    main()
except Exception:
    fail("internal", traceback.format_exc().strip().splitlines()[-1])
print(f"floorplan: {len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
