# Pin guard before an ECO route: moves the cells whose pins the router would stop on (DRT-1231).
#
# Usage: openroad -python -exit -no_splash -threads 1 eco_pin_guard.py IN.odb OUT.odb
#
# The router works the die in boxes whose edges lie on the global-route cell (gcell) grid. In a
# box it takes a pin into a net when a wire end of that net lies on the pin inside the box, and
# stops with DRT-1231 when none of the pin's access points lies inside the box. A routed
# database holds such wire ends: the router breaks wires at box edges, so a wire that reaches a
# pin's M2 bar can end exactly on a gcell line, a few nm from the access point on the other side.
# In age-1 the three pins that stopped the post-route ECO's route (u_rob.src_page[22][7] SE,
# u_tu_dst.u_lookup.stage_c_tag[2] SI, u_tu_dst.miss_tag[1] SI) each had a wire end on a gcell
# line at no access point, and 169 cells of the database had such a pin.
#
# Each cell with such a pin moves by the fewest sites along its row (1 to 8, one free site kept
# to each neighbour where there is room, else abutted), which takes its pins off the line; a
# cell with no such place is mirrored in place. Every signal net on it loses its wires, so that
# the route connects them afresh at access points. On age-1's round 1 the guard moved all 169
# cells by one site, after which no pin of the database had such a wire end. The access points
# are those that the last pin access stored in the database; a wire end at any access point of
# the pin's master pin counts as safe.
import sys
import collections
import openroad
import odb


def placed_rect(inst, box):
    """The master-frame box as a die rectangle, for the orientations of standard-cell rows."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient == "MX":
        y0, y1 = height - y1, height - y0
    elif orient == "MY":
        x0, x1 = width - x1, width - x0
    elif orient == "R180":
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient != "R0":
        raise SystemExit("eco_pin_guard.py: orientation %s of %s" % (orient, inst.getName()))
    left, bottom = inst.getLocation()
    return (left + x0, bottom + y0, left + x1, bottom + y1)


def m2_wire_ends(wire, rects):
    """Points of the wire on M2 (path points and vias down to M2) that lie on one of rects."""
    ends = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    kinds = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.POINT,
             odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.TECH_VIA)
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in kinds:
            layer = decoder.getLayer()
            on_m2 = layer is not None and layer.getName() == "M2"
            if opcode == odb.dbWireDecoder.TECH_VIA:
                on_m2 = decoder.getTechVia().getBottomLayer().getName() == "M2"
            if on_m2:
                x, y = decoder.getPoint()[0], decoder.getPoint()[1]
                if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                    ends.append((x, y))
        opcode = decoder.next()
    return ends


def guarded_pins(block):
    """Instances with a pin that has a wire end on a gcell line at none of its access points."""
    access = collections.defaultdict(set)
    for point in block.getAccessPoints():
        mpin = point.getMPin()
        if mpin is not None:
            access[mpin.getId(), mpin.getMaster().getName()].add(tuple(point.getPoint()[:2]))
    if not access:
        raise SystemExit("eco_pin_guard.py: the database holds no access points")
    grid = block.getGCellGrid()
    if grid is None:
        raise SystemExit("eco_pin_guard.py: the database holds no gcell grid")
    lines_x, lines_y = set(grid.getGridX()), set(grid.getGridY())
    risky = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        left, bottom = inst.getLocation()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            rects, points = [], set()
            for mpin in iterm.getMTerm().getMPins():
                points |= access.get((mpin.getId(), master.getName()), set())
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "M2":
                        rects.append(placed_rect(inst, shape))
            if not rects:
                continue
            for x, y in m2_wire_ends(net.getWire(), rects):
                if (x in lines_x or y in lines_y) and (x - left, y - bottom) not in points:
                    risky.setdefault(inst.getName(), (inst, []))[1].append(iterm.getMTerm().getName())
                    break
    return risky


def shift(block, inst, rows):
    """Moves inst by the fewest sites along its row, with a free site to each neighbour where
    there is room, else abutted. Returns the step, or None where no place lies within 8 sites."""
    site = inst.getMaster().getSite().getWidth()
    x0, y0, x1, y1 = inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()
    # Rows are cut around the macros, so the row is the piece that holds the cell.
    row = next((r for r in block.getRows() if r.getBBox().yMin() <= y0 < r.getBBox().yMax()
                and r.getBBox().xMin() <= x0 and x1 <= r.getBBox().xMax()), None)
    if row is None:
        raise SystemExit("eco_pin_guard.py: no row under %s" % inst.getName())
    spans = [s for s in rows[y0] if s[2] != inst.getId() and s[1] >= x0 - 10 * site and s[0] <= x1 + 10 * site]
    # A free site to each side first, as route_retry.tcl keeps; else abutted, as placement has it.
    for clearance in (site, 0):
        for step in (1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 7, -7, 8, -8):
            left, right = x0 + step * site, x1 + step * site
            if left < row.getBBox().xMin() or right > row.getBBox().xMax():
                continue
            if any(left < s[1] + clearance and right > s[0] - clearance for s in spans):
                continue
            x, y = inst.getLocation()
            inst.setLocation(x + step * site, y)
            rows[y0] = [s for s in rows[y0] if s[2] != inst.getId()] + [(left, right, inst.getId())]
            return step
    return None


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco_pin_guard.py IN.odb OUT.odb")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    risky = guarded_pins(block)
    rows = collections.defaultdict(list)
    for inst in block.getInsts():
        box = inst.getBBox()
        rows[box.yMin()].append((box.xMin(), box.xMax(), inst.getId()))
    freed = set()
    mirrored_count = 0
    for name in sorted(risky):
        inst, pins = risky[name]
        step = shift(block, inst, rows)
        if step is None:
            # No place within 8 sites: the cell is mirrored in place, which the site's Y symmetry
            # allows and which moves its pins' bars along the row.
            mirrored = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}[inst.getOrient()]
            before = inst.getBBox()
            box = (before.xMin(), before.yMin(), before.xMax(), before.yMax())
            inst.setOrient(mirrored)
            inst.setLocation(box[0], box[1])
            after = inst.getBBox()
            if (after.xMin(), after.yMin(), after.xMax(), after.yMax()) != box:
                raise SystemExit("eco_pin_guard.py: mirroring moved the outline of %s" % name)
            mirrored_count += 1
            step = "mirrored to " + mirrored
        else:
            step = "moved by %d sites" % step
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            odb.dbWire.destroy(net.getWire())
            freed.add(net.getName())
        print("eco_pin_guard: %s (%s) %s" % (name, " ".join(pins), step))
    print("eco_pin_guard: %d cells with a pin whose wire ends on a gcell line at no access point; "
          "%d moved, %d mirrored in place, %d nets lose their wires"
          % (len(risky), len(risky) - mirrored_count, mirrored_count, len(freed)))
    design.writeDb(sys.argv[2])


main()
