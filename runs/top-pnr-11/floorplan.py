# Camera floorplan for nextpnr-ecp5 --pre-place

# Keep each camera's chain in its own half of the device: camera 0 beside SDRAM A on the top
# edge, camera 1 below it, nearer the lower part of SDRAM B on the right edge
ctx.createRectangularRegion("camera0", 1, 1, 125, 47)
ctx.createRectangularRegion("camera1", 1, 48, 125, 94)
counts = {"camera0": 0, "camera1": 0}
for name, cell in ctx.cells:
    for index in (0, 1):
        if name.startswith(f"cameras[{index}].chain."):
            ctx.constrainCellToRegion(name, f"camera{index}")
            counts[f"camera{index}"] += 1
print("floorplan:", counts)
