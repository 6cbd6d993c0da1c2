# Clock constraints of the camera ports for routing a placed netlist

import re

# Constrain the global net of each constrained clock port again, because a placed netlist is packed
# already and nextpnr no longer carries a port's constraint through its input buffer
with open("constraints/detector.lpf") as handle:
    ports = re.findall(r'^FREQUENCY PORT "([^"]+)" ([0-9.]+) MHz;', handle.read(), re.M)
if not ports:
    raise RuntimeError("route_clocks: no FREQUENCY PORT line in constraints/detector.lpf")
for port, frequency in ports:
    names = [f"$glbnet${port}$TRELLIS_IO_IN", f"{port}$TRELLIS_IO_IN"]
    found = [name for name in names if name in ctx.nets]
    if not found:
        raise RuntimeError(f"route_clocks: no clock net of port {port} in the placed netlist")
    ctx.addClock(found[0], float(frequency))
    print(f"route_clocks: {found[0]} at {frequency} MHz")
