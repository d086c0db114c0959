# ----------------------------------------------------------------------
# placement_dump.py  Placement of every cell, written before routing
# ----------------------------------------------------------------------
# Run by nextpnr-ecp5 as --pre-route script. nextpnr writes its JSON
# only after routing, so a run that does not route would leave no
# placement to draw or measure. Lines are
#   C  cell  type  x  y  z
#   N  net  driver cell  sinks  bounding box width  height
# The output path is taken from PLACEMENT_DUMP.
import os

path = os.environ.get("PLACEMENT_DUMP")
if not path:
    raise SystemExit("placement_dump: PLACEMENT_DUMP is not set")

where = {}
with open(path, "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            raise SystemExit(f"placement_dump: cell {name} has no bel")
        loc = ctx.getBelLocation(cell.bel)
        where[name] = (loc.x, loc.y)
        out.write(f"C\t{name}\t{cell.type}\t{loc.x}\t{loc.y}\t{loc.z}\n")
    for name, net in ctx.nets:
        if net.driver.cell is None:
            continue
        points = [where[net.driver.cell.name]]
        # The users binding iterates in a for statement but not in a
        # comprehension
        for user in net.users:
            points.append(where[user.cell.name])
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        out.write(f"N\t{name}\t{net.driver.cell.name}\t{len(points) - 1}\t"
                  f"{max(xs) - min(xs)}\t{max(ys) - min(ys)}\n")
