# Placement regions for nextpnr-ecp5 (--pre-place); only the heap placer honours them.

# REGIONS (tile columns and rows, inclusive)
REGIONS = {
    "sgm":  ("aggregate.", (50, 40, 112, 92)),
}

# CONSTRAINTS
# Logic cells only; I/O cells sit at their pins and block RAMs in their rows.
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

for region, (prefix, (x0, y0, x1, y1)) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    count = 0
    for name, cell in ctx.cells:
        if name.startswith(prefix) and cell.type in LOGIC:
            ctx.constrainCellToRegion(name, region)
            count += 1
    print(f"floorplan: {count} cells of {prefix[:-1]} in region {region} ({x0},{y0})-({x1},{y1})")
