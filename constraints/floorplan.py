# Placement regions for nextpnr-ecp5, applied with --pre-place.

# REGIONS (tile columns and rows, inclusive)
# The SGM keeps the upper right and the cost volume the left, where the static
# placer put them without regions (runs 7 to 15); each region is about half
# full, and the two share columns 72 to 78 where the cost vector crosses.
REGIONS = {
    "sgm": ("aggregate.", (72, 2, 124, 75)),
    "cost": ("costs.", (2, 18, 78, 93)),
}

# CONSTRAINTS
# Logic cells only; I/O cells sit at their pins and block RAMs in their rows.
# The carry cells that nextpnr adds at the ends of a chain follow the chain.
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}


def neighbours(cell):
    for _, port in cell.ports:
        net = port.net
        if net is None:
            continue
        if net.driver.cell is not None:
            yield net.driver.cell.name
        for user in net.users:
            yield user.cell.name


for region, (prefix, (x0, y0, x1, y1)) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    members, chain_ends = set(), set()
    for name, cell in ctx.cells:
        if name.startswith(prefix) and cell.type in LOGIC:
            members.add(name)
    ends = {}
    for name, cell in ctx.cells:
        if name.startswith("$nextpnr_CCU2C"):
            ends[name] = set(neighbours(cell))
    # the two halves of an end cell reach the chain one after the other
    grown = True
    while grown:
        grown = False
        for name, near in ends.items():
            if name not in chain_ends and near & (members | chain_ends):
                chain_ends.add(name)
                grown = True
    for name in sorted(members | chain_ends):
        ctx.constrainCellToRegion(name, region)
    print(f"floorplan: {len(members)} cells of {prefix[:-1]} and {len(chain_ends)} chain ends "
          f"in region {region} ({x0},{y0})-({x1},{y1})")
