import os
import re

import odb
import openroad
from openroad import Design, Tech

# OUTLINE
# Sized from routed area at 53% utilisation counting macros, starting from the synthesised bank
# at EVENT_QUEUE_DEPTH 16 (2,470 um2, 3,264 flops):
#   synthesised cells                                  2,470 um2
#   scan flops, 3,264 x 0.073                            238
#   routing growth, 24% at most                          650
#   taps and end caps, 3,700 x 0.029                     108
#   hold buffers, 5 BUFx2 on each of 1,177 macro inputs  429
#   macros, 8 x 16.72 x 84.0 + 16.72 x 21.6           11,597
#   total 15,492 um2, over 0.53 gives 29,230 um2, or 121 x 242 um at 1:2
# The outline is a multiple of 0.432 um (site, M3 and M5 pitches) across and of 2.16 um (rows
# and M4 pitch) up, so both centre lines fall on the grid.
WIDTH = 120.96
HEIGHT = 241.92
CORE_MARGIN_X = 0.432  # eight sites
CORE_MARGIN_Y = 0.54  # two rows, so the outer rails and their vias stay inside the die

# MACRO COLUMNS
# Two pairs of mapping columns face their pin edges into a channel. The backs of the outer
# columns sit on the core edge and the inner columns abut, so no row beside a macro is too short
# for a tap.
MAPPING_MASTER = "fakeram_256x128"
BITMAP_MASTER = "fakeram7_128x64"
COLUMNS = 4
MACROS_PER_COLUMN = 2
# Stacked macros stand apart by one M4 pin period of rows (2.16 um, 8 rows), since a pin on the
# upper macro's lower edge is closer than the M4 spacing to an abutting macro's obstruction. The
# gap is a hard placement blockage.
MACRO_GAP = 2.16

# PINS
PIN_LAYER = "M4"
PIN_TRACK_OFFSET = 0.012
PIN_TRACK_PITCH = 0.048
PIN_TRACK_STEP = 4  # one pin every fourth M4 track
PIN_BAND_START = 2.16
PIN_DEPTH = 0.24
PIN_ORDER = [
    "rst_n", "cfg_enable", "cfg_age_interval", "cfg_age_limit", "init_start", "init_done",
    "lookup_valid", "lookup_index",
    "lookup_result_valid", "lookup_result_status", "lookup_result_port",
    "hairpin_valid", "hairpin_index", "hairpin_sequence",
    "hairpin_result_valid", "hairpin_result_sequence", "hairpin_result_status",
    "hairpin_result_port", "hairpin_credit",
    "alloc_valid", "alloc_subscriber", "alloc_proto", "alloc_port", "alloc_sequence",
    "alloc_result_valid", "alloc_result_sequence", "alloc_result_ok", "alloc_result_offset",
    "alloc_credit",
    "event_valid", "event_data", "event_credit", "guard_request",
    "counter_select", "counter_value",
    "scan_en", "scan_in", "scan_out",
]
CLOCK_PORT = "clk"

# SCAN FLOPS
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
SCAN_ENABLE_PORT = "scan_en"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def microns(value):
    return int(round(value * 1000))


# SESSION
openroad.set_thread_count(6)
flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow_dir}/common/libraries.tcl")
platform = design.evalTclString("set platform_dir")
for lef in design.evalTclString("concat $tech_lef $cell_lefs $macro_lefs").split():
    design.evalTclString(f"read_lef {lef}")
design.readVerilog(os.environ["NETLIST"])
design.link(os.environ["DESIGN"])
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
assert dbu == 1000

# DIE AND ROWS
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {WIDTH} {HEIGHT}}} "
    f"-core_area {{{CORE_MARGIN_X} {CORE_MARGIN_Y} {WIDTH - CORE_MARGIN_X} {HEIGHT - CORE_MARGIN_Y}}} "
    f"-site {design.evalTclString('set site_name')}"
)
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

# SCAN FLOP SWAP
# scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of the same drive
# under the same name. SE goes to scan_en. Until the chains are stitched, SI takes the flop's
# own output, so no input floats and every SI is a constrained endpoint.
scan_enable = block.findNet(SCAN_ENABLE_PORT)
masters = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        masters[master.getName()] = master
swapped = 0
for inst in list(block.getInsts()):
    old_master = inst.getMaster().getName()
    drive = old_master.split("_ASAP7")[0]
    if drive not in SCAN_SWAP:
        continue
    new_master = masters[old_master.replace(drive, SCAN_SWAP[drive])]
    name = inst.getName()
    nets = {}
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            nets[iterm.getMTerm().getName()] = iterm.getNet()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, new_master, name)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    scan_flop.findITerm("SI").connect(nets["QN"])
    swapped += 1
print(f"scan flops: {swapped}")

# MACRO PLACEMENT
mapping = sorted(
    (inst for inst in block.getInsts() if inst.getMaster().getName() == MAPPING_MASTER),
    key=lambda inst: natural_key(inst.getName()),
)
bitmap = [inst for inst in block.getInsts() if inst.getMaster().getName() == BITMAP_MASTER]
assert len(mapping) == COLUMNS * MACROS_PER_COLUMN, "expected eight mapping macros"
assert len(bitmap) == 1, "expected one bitmap macro"

core = block.getCoreArea()
core_left = core.xMin() / dbu
core_right = core.xMax() / dbu
core_bottom = core.yMin() / dbu
core_top = core.yMax() / dbu
macro_width = mapping[0].getMaster().getWidth() / dbu
macro_height = mapping[0].getMaster().getHeight() / dbu
channel = (core_right - core_left - COLUMNS * macro_width) / 2
column_x = [
    core_left,
    core_left + macro_width + channel,
    core_left + 2 * macro_width + channel,
    core_right - macro_width,
]
column_orient = ["MY", "R0", "MY", "R0"]
bottom = core_top - MACROS_PER_COLUMN * macro_height - (MACROS_PER_COLUMN - 1) * MACRO_GAP

for index, inst in enumerate(mapping):
    column, level = divmod(index, MACROS_PER_COLUMN)
    x = column_x[column]
    y = bottom + level * (macro_height + MACRO_GAP)
    if level > 0:
        gap_bottom = y - MACRO_GAP
        odb.dbBlockage_create(block, microns(x), microns(gap_bottom), microns(x + macro_width),
                              microns(y))
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
        f"-orientation {column_orient[column]}"
    )

# Bitmap below the second column, on the south edge, pins facing the bank pins.
design.evalTclString(
    f"place_macro -macro_name {{{bitmap[0].getName()}}} "
    f"-location {{{column_x[1]:.3f} {core_bottom:.3f}}} -orientation R0"
)

die = block.getDieArea()
boxes = []
for inst in mapping + bitmap:
    box = inst.getBBox()
    assert die.xMin() <= box.xMin() and box.xMax() <= die.xMax(), inst.getName()
    assert die.yMin() <= box.yMin() and box.yMax() <= die.yMax(), inst.getName()
    for other in boxes:
        overlap = min(box.xMax(), other.xMax()) > max(box.xMin(), other.xMin()) and \
            min(box.yMax(), other.yMax()) > max(box.yMin(), other.yMin())
        assert not overlap, f"{inst.getName()} overlaps another macro"
    boxes.append(box)
    print(f"macro {inst.getName()} {inst.getOrient()} "
          f"{box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")
print(f"channel width {channel:.3f} um")

# PIN PLACEMENT
# Every pin is on the west edge, in order of the interface, starting at the south end, which
# faces the die's centre line when the bank is in R0. The clock pin sits mid-band.
layer = tech.getDB().getTech().findLayer(PIN_LAYER)
order = {name: rank for rank, name in enumerate(PIN_ORDER)}
signal_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND") or bterm.getName() == CLOCK_PORT:
        continue
    base = bterm.getName().split("[")[0]
    signal_pins.append((order.get(base, len(order)), base, natural_key(bterm.getName()), bterm))
signal_pins.sort(key=lambda entry: entry[:3])
pins = [entry[3] for entry in signal_pins]
pins.insert(len(pins) // 2, block.findBTerm(CLOCK_PORT))

first_track = int(round((PIN_BAND_START - PIN_TRACK_OFFSET) / PIN_TRACK_PITCH))
half_width = microns(layer.getWidth() / dbu / 2)
for slot, bterm in enumerate(pins):
    centre = microns(PIN_TRACK_OFFSET + (first_track + slot * PIN_TRACK_STEP) * PIN_TRACK_PITCH)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, 0, centre - half_width, microns(PIN_DEPTH), centre + half_width)
    pin.setPlacementStatus("FIRM")
first_pin = PIN_TRACK_OFFSET + first_track * PIN_TRACK_PITCH
top_pin = first_pin + (len(pins) - 1) * PIN_TRACK_STEP * PIN_TRACK_PITCH
print(f"pins: {len(pins)} on {PIN_LAYER}, y {first_pin:.3f} to {top_pin:.3f} um")
assert top_pin < bottom, "pin band reaches the mapping macros"

design.writeDb(os.environ["OUTPUT"])
