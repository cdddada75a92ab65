# ============================================================================
# access.py : pin access points, turned SRAMs included
# ============================================================================

import os

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
source = os.path.join(build, os.environ["STAGE_FROM"] + ".odb")
target = os.path.join(build, os.environ["STAGE_TO"] + ".odb")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db_tech = block.getDataBase().getTech()
m4, v4, m5 = (db_tech.findLayer(name) for name in ("M4", "V4", "M5"))


def track_pattern(layer, axis):
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == layer:
            if axis == "X":
                origin, count, step = grid.getGridPatternX(0)
            else:
                origin, count, step = grid.getGridPatternY(0)
            return origin, step
    raise SystemExit(f"error: no {layer} tracks")


# ----------------------------------------------------------------------------
# Turned SRAMs and their pins
# ----------------------------------------------------------------------------

# The router leaves a block pin only along the pin layer. A turned SRAM has
# its M4 pins on a horizontal edge, where that runs into its obstruction,
# so these pins get access points of their own below.
turned = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() or inst.getOrient() not in ("R90", "R270", "MXR90", "MYR90"):
        continue
    m4_origin, m4_step = track_pattern("M4", "Y")
    m5_origin, m5_step = track_pattern("M5", "X")
    outline = inst.getBBox()
    pins = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() not in ("SIGNAL", "CLOCK") or iterm.getNet() is None:
            continue
        name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        box = iterm.getBBox()
        layers = {shape.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                  for shape in mpin.getGeometry()}
        if layers != {"M4"} or box.dx() != 24 or box.dy() != 24:
            raise SystemExit(f"error: {name} is not a 24 nm M4 square")
        if box.yMax() == outline.yMax():
            side = "N"
        elif box.yMin() == outline.yMin():
            side = "S"
        else:
            raise SystemExit(f"error: {name} is not on a horizontal edge")
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        if (x - m5_origin) % m5_step or (y - m4_origin) % m4_step:
            raise SystemExit(f"error: {name} is off the M4 or M5 tracks")
        pins.append((iterm, iterm.getNet(), side, x, y))
    turned.append((inst, pins))

# ----------------------------------------------------------------------------
# Pin access of all other pins
# ----------------------------------------------------------------------------

# The turned pins are taken off their nets while the router finds the access
# of every other pin, since it stops on the first pin with no access point.
for inst, pins in turned:
    for iterm, net, side, x, y in pins:
        iterm.disconnect()
design.evalTclString("pin_access -verbose 1")
for inst, pins in turned:
    for iterm, net, side, x, y in pins:
        iterm.connect(net)

# ----------------------------------------------------------------------------
# Access via of the turned pins
# ----------------------------------------------------------------------------

# The via's M4 covers the pin and reaches 72 nm out of the SRAM, so no
# metal lies beside the pin inside the obstruction. The cut sits 11 nm
# outwards, so M4 encloses it by 11 nm on the pin side, and the 84 nm of M4
# meet the M4 area rule without a patch. Its M4 is 24 nm wide, which the
# kit's deck rule M4.W.5 (44 nm) refuses, and no wider shape fits the pin.
vias = {}
for side, sign in (("N", 1), ("S", -1)):
    name = f"VIA45_PIN_{side}"
    via = block.findVia(name) or odb.dbVia.create(block, name)
    shapes = ((v4, -12, -1, 12, 23), (m4, -12, -12, 12, 72), (m5, -12, -12, 12, 34))
    if not via.getBoxes():
        for layer, x1, y1, x2, y2 in shapes:
            low, high = sorted((sign * y1, sign * y2))
            odb.dbBox.create(via, layer, x1, low, x2, high)
    vias[side] = via

# ----------------------------------------------------------------------------
# Access points of the turned pins
# ----------------------------------------------------------------------------

# Points are held relative to the instance's lower left corner in the turned
# frame. Each SRAM gets a pattern of its own, above every pattern that the
# router made.
pattern = 1 + max(inst.getPinAccessIdx() for inst in block.getInsts())
for inst, pins in turned:
    inst.setPinAccessIdx(pattern)
    origin = inst.getBBox()
    for iterm, net, side, x, y in pins:
        for mpin in iterm.getMTerm().getMPins():
            point = odb.dbAccessPoint.create(block, mpin, pattern)
            point.setPoint(odb.Point(x - origin.xMin(), y - origin.yMin()))
            point.setLayer(m4)
            point.setAccess(True, "UP")
            point.addBlockVia(1, vias[side])
            iterm.setAccessPoint(mpin, point)
    sides = "".join(sorted({side for _, _, side, _, _ in pins}))
    print(f"turned {inst.getMaster().getName()} {inst.getName()} {inst.getOrient()} "
          f"pins {sides}: {len(pins)} access points, pattern {pattern}")
    pattern += 1

    for iterm, net, side, x, y in pins:
        if not iterm.getPrefAccessPoints():
            raise SystemExit(f"error: {inst.getName()}/{iterm.getMTerm().getName()} has no access point")

design.evalTclString(f"write_db {target}")
print(f"saved {target}")
