import math
import os
import re

import odb
import openroad
from openroad import Design, Tech

# SETTINGS
SPINE_WIDTH = float(os.environ["SPINE_WIDTH"])
CHANNEL_WIDTH = float(os.environ["CHANNEL_WIDTH"])
PIN_BAND = float(os.environ["PIN_BAND"])
CORE_MARGIN = float(os.environ["CORE_MARGIN"])
FIFO_STRIP = float(os.environ["FIFO_STRIP"])
PIN_LAYERS = os.environ["PIN_LAYERS"].split()
PIN_PITCH = float(os.environ["PIN_PITCH"])

BANK_MASTER = "cgn_bank"
BANK_NAMES = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
FIFO_MASTER = "fakeram7_64x256"

# Port groups by edge, west to east. A name ending in "_" is a prefix.
SOUTH_PORTS = ["in_req_valid", "in_req_ready", "in_req_data", "in_verdict_valid", "in_verdict_data",
               "clk", "out_req_valid", "out_req_ready", "out_req_data", "out_result_valid",
               "out_result_data"]
NORTH_PORTS = ["scan_in", "scan_out", "scan_en", "rst_n", "lite_", "log_"]

SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
SCAN_ENABLE_PORT = "scan_en"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name.replace("\\", ""))]


def port_group(name, groups):
    base = name.replace("\\", "").split("[")[0]
    for rank, group in enumerate(groups):
        if base == group or (group.endswith("_") and base.startswith(group)):
            return rank
    return None


# SESSION
openroad.set_thread_count(int(os.environ.get("THREADS", "4")))
flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow_dir}/common/libraries.tcl")
platform = design.evalTclString("set platform_dir")
for lef in design.evalTclString("concat $tech_lef $cell_lefs $macro_lefs").split():
    design.evalTclString(f"read_lef {lef}")
design.evalTclString(f"read_lef {os.environ['BANK_LEF']}")
design.readVerilog(os.environ["NETLIST"])
design.link("cgn_top")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def to_um(value):
    return value / dbu


# MACROS
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER),
               key=lambda inst: inst.getName())
assert [inst.getName() for inst in banks] == BANK_NAMES, "expected u_bank0 to u_bank3"
fifos = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == FIFO_MASTER),
               key=lambda inst: natural_key(inst.getName()))
assert len(fifos) == 2, "expected two log FIFO macros"

bank_width = to_um(banks[0].getMaster().getWidth())
bank_height = to_um(banks[0].getMaster().getHeight())
fifo_width = to_um(fifos[0].getMaster().getWidth())
fifo_height = to_um(fifos[0].getMaster().getHeight())

# DIE AND ROWS
# The width is rounded up to whole sites, so the rows reach the outer edges of the banks, which
# stand on the east and west die edges. Rows keep a margin from the south and north edges,
# where the rails would lose their vias.
site_width = to_um(design.getFloorplan().findSite("asap7sc7p5t").getWidth())
die_width = math.ceil(round((2 * bank_width + SPINE_WIDTH) / site_width, 6)) * site_width
die_height = 2 * bank_height + CHANNEL_WIDTH + 2 * PIN_BAND
spine_left = bank_width
spine_right = die_width - bank_width

design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{0 {CORE_MARGIN:.3f} {die_width:.3f} {die_height - CORE_MARGIN:.3f}}} "
    f"-site asap7sc7p5t"
)
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")
print(f"die {die_width:.3f} x {die_height:.3f} um, bank {bank_width:.3f} x {bank_height:.3f} um, "
      f"spine {spine_right - spine_left:.3f} um")

# SCAN FLOP SWAP
# As in the bank, each DFFHQN is rebuilt as the SDFH of the same drive under the same name, SE
# goes to scan_en and SI takes the flop's own output until the chains are stitched.
scan_enable = block.findNet(SCAN_ENABLE_PORT)
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
swapped = 0
for inst in list(block.getInsts()):
    old_master = inst.getMaster().getName()
    drive = old_master.split("_ASAP7")[0]
    if drive not in SCAN_SWAP:
        continue
    new_master = masters[old_master.replace(drive, SCAN_SWAP[drive])]
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, new_master, name)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    scan_flop.findITerm("SI").connect(nets["QN"])
    swapped += 1
print(f"scan flops: {swapped}")

# BANKS
# place_macro moves each bank by less than a track, so that the pins of the mirrored copies land
# on the M4 tracks. The pins of all four then face the spine next to the centre line.
south_y = PIN_BAND
north_y = PIN_BAND + bank_height + CHANNEL_WIDTH
east_x = die_width - bank_width
bank_sites = {
    "u_bank0": (east_x, north_y, "R0"),
    "u_bank1": (east_x, south_y, "MX"),
    "u_bank2": (0.0, north_y, "MY"),
    "u_bank3": (0.0, south_y, "R180"),
}
for name, (x, y, orient) in bank_sites.items():
    design.evalTclString(f"place_macro -macro_name {name} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")

# LOG FIFO MACROS
# Both stand in one column at the north end of the spine's west side, mirrored so that their pin
# edge faces east into the writer strip. The first by name is on top.
# They stand FIFO_GAP apart, one M4 pin period of rows: a pin on the upper macro's lower edge is
# closer than the M4 spacing to an abutting macro's obstruction. The gap is a hard blockage.
FIFO_GAP = 2.16
fifo_x = spine_right - FIFO_STRIP - fifo_width
fifo_top = die_height - PIN_BAND
assert fifo_x >= spine_left, "the log FIFO column does not fit beside the writer strip"
for level, inst in enumerate(fifos):
    y = fifo_top - (level + 1) * fifo_height - level * FIFO_GAP
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{fifo_x:.3f} {y:.3f}}} -orientation MY")
    if level > 0:
        odb.dbBlockage_create(block, int(round(fifo_x * dbu)), int(round((y + fifo_height) * dbu)),
                              int(round((fifo_x + fifo_width) * dbu)),
                              int(round((y + fifo_height + FIFO_GAP) * dbu)))

for inst in banks + fifos:
    inst.setPlacementStatus("FIRM")

# CHANNEL BLOCKAGES
# The channels between the banks of a side carry only wires. Soft blockages keep the global
# placer out of them and still let the taps in their rows stand legally.
channel_bottom = max(bank.getBBox().yMax() for bank in banks if bank.getName() in ("u_bank1", "u_bank3"))
channel_top = min(bank.getBBox().yMin() for bank in banks if bank.getName() in ("u_bank0", "u_bank2"))
for left, right in ((0, int(round(spine_left * dbu))), (int(round(spine_right * dbu)), block.getDieArea().xMax())):
    blockage = odb.dbBlockage_create(block, left, channel_bottom, right, channel_top)
    blockage.setSoft()
print(f"channels {to_um(channel_top - channel_bottom):.3f} um")

# PORTS
# Each edge's ports are spread at an even pitch, centred on the spine, alternately on M5 and M7.
# The log port comes last in the north, above the writer strip.
ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
south = sorted((name for name in ports if port_group(name, SOUTH_PORTS) is not None),
               key=lambda name: (port_group(name, SOUTH_PORTS), natural_key(name)))
north = sorted((name for name in ports if port_group(name, NORTH_PORTS) is not None and name not in south),
               key=lambda name: (port_group(name, NORTH_PORTS), natural_key(name)))
unplaced = sorted(set(ports) - set(south) - set(north))
assert not unplaced, f"ports with no edge: {unplaced}"

tracks = block.findTrackGrid(db.getTech().findLayer(PIN_LAYERS[0])).getGridX()
track_origin = to_um(tracks[0])
track_pitch = to_um(tracks[1] - tracks[0])
spine_centre = (spine_left + spine_right) / 2

# place_pin reports the pin centre, half a pin inside the die edge, as a move.
design.evalTclString("suppress_message PPL 70")
for names, y in ((south, 0.0), (north, die_height)):
    first = spine_centre - PIN_PITCH * (len(names) - 1) / 2
    first = track_origin + round((first - track_origin) / track_pitch) * track_pitch
    last = first + (len(names) - 1) * PIN_PITCH
    assert spine_left <= first and last <= spine_right, "the ports of an edge do not fit the spine's width"
    for index, name in enumerate(names):
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {PIN_LAYERS[index % len(PIN_LAYERS)]} "
            f"-location {{{first + index * PIN_PITCH:.3f} {y:.3f}}} -force_to_die_boundary -placed_status")
    print(f"pins: {len(names)} on {' and '.join(PIN_LAYERS)} at y {y:.3f}, x {first:.3f} to {last:.3f} um")

# SUMMARY
for inst in banks + fifos:
    box = inst.getBBox()
    print(f"macro {inst.getName()} {inst.getOrient()} {to_um(box.xMin()):.3f} {to_um(box.yMin()):.3f} "
          f"{to_um(box.xMax()):.3f} {to_um(box.yMax()):.3f}")

design.writeDb(os.environ["OUTPUT"])
