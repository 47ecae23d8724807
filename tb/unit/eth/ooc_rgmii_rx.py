# ============================================================================
# ooc_rgmii_rx.py
# Report the routed receive clock structure after nextpnr
# ============================================================================
# Run by nextpnr-ecp5 --post-route. Every line starts with RX so that the
# Makefile can pick them from the log.

def report(*words):
    print("RX", *words)


def route(net, sink):
    # wires from the sink back to the driver, through the net's pips
    source = {}
    for wire, pip_map in net.wires:
        source[str(wire)] = str(ctx.getPipSrcWire(pip_map.pip)) if pip_map.pip is not None else None
    path, wire = [], str(sink)
    while wire is not None and wire in source:
        path.append(wire)
        wire = source[wire]
    return " <- ".join(path)


# sites of the clock cells and the pin registers
for name, cell in ctx.cells:
    if cell.type in ("EHXPLLL", "DCCA", "SIOLOGIC"):
        report("site", name, cell.type, cell.bel)

# routed delay and path of every clock-side sink
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    for user in net.users:
        if user.port in ("CLKI", "CLKFB"):
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            path = "no wire"
            for wire, _ in net.wires:
                if str(wire).endswith(user.port + "_PLL"):
                    path = route(net, wire)
            report("clock", user.cell.name, user.port, "%.3f" % delay, path)

# routed delay of the samples into the MAC clock
for name, net in ctx.nets:
    if "pin_sample" not in name and "first_sample" not in name:
        continue
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        report("sample", name, user.cell.name, user.port, "%.3f" % delay)
