import json
import os
import sys
import traceback

# nextpnr runs this file from the checkout's root, so the helpers beside it are found through its path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from nextpnr_containers import entries, members

CLOCK_PORT = "fe_clk"
DATA_PORTS = ("fe_i", "fe_q")
REGISTER_TYPES = ("IOLOGIC", "SIOLOGIC", "TRELLIS_FF")


def port_of(name):
    return name.split("[")[0]


def buffer_output(nets, port):
    # the net from the pin's input buffer, found from the top-level net on its pad
    for name, net in nets.items():
        driver = net.driver.cell
        if driver is not None and str(driver.type) == "TRELLIS_IO" and str(net.driver.port) == "O":
            pads = dict(entries(driver.ports))
            if "B" in pads and pads["B"].net is not None and str(pads["B"].net.name) == port:
                return net
    return None


def pips_to(net, user):
    # pips from the net's source to one user, walked back from the user's bel pin. The global
    # router binds branch wires without a pip, and a walk that stops there is marked incomplete.
    wires = {str(wire): entry for wire, entry in entries(net.wires)}
    source = str(ctx.getBelPinWire(net.driver.cell.bel, net.driver.port))
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    pips = []
    while str(wire) in wires and wires[str(wire)].pip is not None and len(pips) < 1000:
        pip = wires[str(wire)].pip
        pips.append(pip)
        wire = ctx.getPipSrcWire(pip)
    if str(wire) not in wires:
        raise ValueError(f"{net.name} has no routing to {user.cell.name}.{user.port}")
    return pips, str(wire) == source


def pip_delay(pips):
    delays = [ctx.getPipDelay(pip) for pip in pips]
    return [sum(ctx.getDelayNS(delay.minDelay()) for delay in delays),
            sum(ctx.getDelayNS(delay.maxDelay()) for delay in delays)]


def parameters(cell):
    return {name: str(value).strip() for name, value in entries(cell.params)}


def clock_route(nets, clock_net):
    # from the clock pin's buffer through any clock buffer to the register's clock pin
    pad_net = buffer_output(nets, CLOCK_PORT)
    segments = []
    net = clock_net
    while net is not None and pad_net is not None:
        segments.append(net)
        if net.name == pad_net.name:
            return segments[::-1]
        driver = net.driver.cell
        if driver is None or str(driver.type) not in ("DCCA", "DCSC"):
            return None
        inputs = dict(entries(driver.ports))
        net = inputs["CLKI"].net if "CLKI" in inputs else None
    return None


def register_figures(nets, port_name, pad_net):
    rows = []
    for user in members(pad_net.users):
        cell = user.cell
        row = {"pin": port_name, "cell": str(cell.name), "type": str(cell.type), "bel": str(cell.bel),
               "port": str(user.port), "parameters": parameters(cell),
               "data_route_ns": pip_delay(pips_to(pad_net, user)[0])}
        ports = dict(entries(cell.ports))
        clock = ports.get("CLK")
        if str(cell.type) in REGISTER_TYPES and clock is not None and clock.net is not None:
            row["clock_net"] = str(clock.net.name)
            segments = clock_route(nets, clock.net)
            if segments is not None:
                # each segment ends at the next segment's clock buffer, the last at this register
                total, count, complete = [0.0, 0.0], 0, True
                for index, net in enumerate(segments):
                    if index + 1 < len(segments):
                        sink = next(other for other in members(net.users)
                                    if other.cell.name == segments[index + 1].driver.cell.name)
                    else:
                        sink = next(other for other in members(net.users)
                                    if other.cell.name == cell.name and str(other.port) == "CLK")
                    pips, reached = pips_to(net, sink)
                    complete &= reached
                    delay = pip_delay(pips)
                    total = [total[0] + delay[0], total[1] + delay[1]]
                    count += len(pips)
                row["clock_route_ns"] = total
                row["clock_pips"] = count
                row["clock_route_complete"] = complete
                row["clock_buffers"] = [str(net.driver.cell.type) for net in segments[1:]]
            outputs = [ports[name].net for name in ("INFF", "Q") if name in ports and ports[name].net is not None]
            row["output_net"] = str(outputs[0].name) if outputs else None
        rows.append(row)
    return rows


def write_figures(path):
    nets = {name: net for name, net in entries(ctx.nets)}
    figures = {"clock_port": CLOCK_PORT, "registers": [], "missing": []}
    for port in sorted({port_of(name) for name in nets} & set(DATA_PORTS)):
        for name in sorted(name for name in nets if port_of(name) == port):
            pad_net = buffer_output(nets, name)
            if pad_net is None:
                continue
            figures["registers"] += register_figures(nets, name, pad_net)
    pad_net = buffer_output(nets, CLOCK_PORT)
    if pad_net is None:
        figures["missing"].append(f"no input buffer on {CLOCK_PORT}")
    with open(path, "w") as handle:
        json.dump(figures, handle, indent=1)


path = os.environ.get("FE_ROUTES")
if path:
    # a failure here is written for the check to report, and the route goes on
    try:
        write_figures(path)
    except Exception:
        with open(path, "w") as handle:
            json.dump({"error": traceback.format_exc()}, handle, indent=1)
