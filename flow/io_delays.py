# runs inside nextpnr-ecp5 --run on a routed netlist, for flow/io_budget.py
# nextpnr's own timing gives every global and edge clock net zero delay, so clock routes are summed
# here pip by pip and followed back through the clock buffers to their source.
import json
import os

CLOCK_BUFFERS = {
    "DCCA": ("CLKO", "CLKI"),
    "TRELLIS_ECLKBUF": ("ECLKO", "ECLKI"),
    "ECLKSYNCB": ("ECLKO", "ECLKI"),
    "CLKDIVF": ("CDIVX", "CLKI"),
}

request = json.load(open(os.environ["IO_DELAY_REQUEST"]))


def sink_wire(cell, port):
    return ctx.getBelPinWire(cell.bel, port)


def route_delay(net, cell, port):
    """Pip delays from the driver of net to the pin, as (min, max, pips, complete) in ps."""
    wire = sink_wire(cell, port)
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    low = high = count = 0
    seen = set()
    while True:
        if wire == source:
            return low, high, count, True
        try:
            pip = net.wires[wire].pip
        except (KeyError, IndexError):
            # the bank edge clock wires of an ECLKBUF are left unbound, so the walk ends
            # at the first unbound wire above the sink
            if count and ctx.getBoundWireNet(wire) is None:
                return low, high, count, True
            raise RuntimeError("net %s does not reach %s.%s" % (net.name, cell.name, port))
        # the global router binds the start of each branch without a pip, so a walk that ends
        # there is missing the spine above it
        if pip is None:
            return low, high, count, False
        if wire in seen:
            raise RuntimeError("routing loop on net %s" % net.name)
        seen.add(wire)
        delay = ctx.getPipDelay(pip)
        low += delay.minDelay()
        high += delay.maxDelay()
        count += 1
        wire = ctx.getPipSrcWire(pip)


def port_net(cell, port):
    try:
        return cell.ports[port].net
    except (KeyError, IndexError):
        return None


def find_cell(name):
    try:
        return ctx.cells[name]
    except (KeyError, IndexError):
        raise RuntimeError("no cell %s in the routed netlist" % name)


def clock_path(cell, port):
    """Hops from the clock source to the pin: each hop is a net and its routed delay."""
    hops = []
    while True:
        net = port_net(cell, port)
        if net is None:
            raise RuntimeError("%s.%s is not connected" % (cell.name, port))
        # a net that the router left without wires is recorded as such and the walk goes on
        try:
            low, high, pips, complete = route_delay(net, cell, port)
            routed = True
        except RuntimeError:
            low = high = pips = 0
            complete = routed = False
        driver = net.driver.cell
        hops.append({"net": net.name, "to": "%s.%s" % (cell.name, port), "min": low, "max": high,
                     "pips": pips, "complete": complete, "routed": routed, "from_type": driver.type,
                     "from": "%s.%s" % (driver.name, net.driver.port)})
        buffer = CLOCK_BUFFERS.get(driver.type)
        if buffer is None or net.driver.port != buffer[0]:
            break
        cell, port = driver, buffer[1]
    hops.reverse()
    return hops


result = {"clocks": {}, "connections": {}}

for cell_name, port in request["clocks"]:
    result["clocks"]["%s.%s" % (cell_name, port)] = clock_path(find_cell(cell_name), port)

for cell_name, port in request["connections"]:
    cell = find_cell(cell_name)
    net = port_net(cell, port)
    if net is None:
        raise RuntimeError("%s.%s is not connected" % (cell_name, port))
    low, high, pips, complete = route_delay(net, cell, port)
    result["connections"]["%s.%s" % (cell_name, port)] = {
        "net": net.name, "from": "%s.%s" % (net.driver.cell.name, net.driver.port),
        "from_type": net.driver.cell.type, "min": low, "max": high, "pips": pips, "complete": complete}

with open(os.environ["IO_DELAY_OUTPUT"], "w") as output:
    json.dump(result, output, indent=1, sort_keys=True)
