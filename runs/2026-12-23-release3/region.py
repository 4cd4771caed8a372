# experiment: keep the ring writer's cells in a region beside the SDRAM pins (x = 126)
ctx.createRectangularRegion("ring_writer", 96, 10, 125, 70)
n = 0
for name, cell in ctx.cells:
    if ".core.writer." in name:
        ctx.constrainCellToRegion(name, "ring_writer")
        n += 1
print("region: %d writer cells constrained" % n)
