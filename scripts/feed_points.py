"""Supply feed points for the [power] sources of the sign-off configurations.

The top is fed from flip-chip bumps on a square array, VDD and VSS on alternate sites, each bump
landing on the nearest M9 strap of its net under a square pad. The bank is fed where the top's
M7 straps land on its M6 straps. Points are printed as TOML lines, in each level's coordinates.
"""
import argparse

import odb

BUMP_PITCH_UM = 100.0
PAD_UM = 16.0
PAD_POINTS = 5  # along the strap, across the pad


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def strap_boxes(block, net_name, layer_name):
    boxes = []
    for swire in block.findNet(net_name).getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == layer_name:
                boxes.append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    return boxes


def bank_points(bank, top, instance_name):
    inst = top.findInst(instance_name)
    assert inst is not None and inst.getOrient() == "R0", f"{instance_name} must stand in R0"
    origin_x, origin_y = inst.getLocation()
    die = bank.getDieArea()
    points = {}
    for net in ("VDD", "VSS"):
        rows = sorted({(box[1] + box[3]) // 2 for box in strap_boxes(bank, net, "M6")
                       if box[2] - box[0] > die.dx() // 2})
        columns = sorted({(box[0] + box[2]) // 2 - origin_x for box in strap_boxes(top, net, "M7")
                          if box[0] > origin_x and box[2] < origin_x + die.dx()
                          and box[1] <= origin_y and box[3] >= origin_y + die.dy()})
        assert rows and columns, f"no {net} straps found"
        points[net] = [("M6", x, y) for y in rows for x in columns]
        print(f"# {net}: {len(rows)} M6 straps, {len(columns)} M7 straps")
    return points


def top_points(top, dbu):
    die = top.getDieArea()
    step = int(round(BUMP_PITCH_UM * dbu))
    pad_step = int(round(PAD_UM * dbu / (PAD_POINTS - 1)))
    points = {}
    for first, net in enumerate(("VDD", "VSS")):
        straps = sorted({(box[0] + box[2]) // 2 for box in strap_boxes(top, net, "M9")})
        assert straps, f"no M9 strap on {net}"
        points[net] = []
        for column, x in enumerate(range(die.xMin() + step // 2, die.xMax(), step)):
            for row, y in enumerate(range(die.yMin() + step // 2, die.yMax(), step)):
                if (column + row) % 2 != first:
                    continue
                strap = min(straps, key=lambda centre: abs(centre - x))
                for k in range(PAD_POINTS):
                    points[net].append(("M9", strap, y + (k - PAD_POINTS // 2) * pad_step))
        print(f"# {net}: {len(points[net]) // PAD_POINTS} bumps at {BUMP_PITCH_UM:.0f} um pitch, "
              f"{PAD_POINTS} points across a {PAD_UM:.0f} um pad")
    return points


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["cgn_bank", "cgn_top"])
parser.add_argument("--top-db", required=True)
parser.add_argument("--bank-db")
parser.add_argument("--instance", default="u_bank0")
arguments = parser.parse_args()

top = read_block(arguments.top_db)
dbu = top.getDbUnitsPerMicron()
if arguments.level == "cgn_bank":
    points = bank_points(read_block(arguments.bank_db), top, arguments.instance)
else:
    points = top_points(top, dbu)
for net, entries in points.items():
    text = ", ".join(f'["{layer}", {x / dbu:.3f}, {y / dbu:.3f}]' for layer, x, y in entries)
    print(f"sources.{net} = [{text}]")
