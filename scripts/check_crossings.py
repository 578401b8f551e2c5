#!/usr/bin/env python3
import argparse
import json
import re
import sys

CLASSES = ("gray", "held", "sync")
PASS_THROUGH_MODES = ("LOGIC", "CCU2")
FLIP_FLOP_INPUTS = ("M", "DI", "CE", "LSR")
CLOCK_PORTS = {
    "TRELLIS_FF": ["CLK"],
    "TRELLIS_COMB": ["WCK"],
    "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "IOLOGIC": ["CLK"],
    "SIOLOGIC": ["CLK"],
}


COPY_MARKS = (re.compile(r"(?:^|\.)(?:copy|chain)_([abc])(?=\.|\[|_TRELLIS|$)"),
              re.compile(r"_copy\[([012])\]"))


def copy_index(name):
    # the innermost copy marker of a flattened name, or None outside the copies
    marks = [(match.start(), match.group(1)) for pattern in COPY_MARKS for match in pattern.finditer(name)]
    if not marks:
        return None
    mark = max(marks)[1]
    return "abc".index(mark) if mark in "abc" else int(mark)


def clock_label(name):
    return name.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")


def parameter_value(cell, key):
    value = str(cell.get("parameters", {}).get(key, ""))
    if value and set(value) <= {"0", "1"}:
        return int(value, 2)
    return int(value) if value.isdigit() else None


def event_clock(event):
    edge, _, clock = event.partition(" ")
    if edge not in ("posedge", "negedge") or not clock:
        return None
    return clock


class Netlist:
    def __init__(self, path):
        design = json.load(open(path))
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one flattened module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.settings = module.get("settings", {})
        self.cells = module.get("cells", {})
        if not self.cells:
            raise ValueError(f"{path}: no cells")

        self.net_names = {}
        self.net_attributes = {}
        for name, net in module.get("netnames", {}).items():
            self.net_attributes[name] = net.get("attributes", {})
            for bit in net["bits"]:
                if not net.get("hide_name") or bit not in self.net_names:
                    self.net_names[bit] = name

        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in self.bits(name, port):
                        self.driver[bit] = (name, port)

    def bits(self, name, port):
        return [bit for bit in self.cells[name]["connections"].get(port, []) if isinstance(bit, int)]

    def port_net(self, name, port):
        bits = self.bits(name, port)
        return self.net_names.get(bits[0]) if bits else None

    def passes_through(self, name):
        cell = self.cells[name]
        return (cell["type"] == "TRELLIS_COMB"
                and cell.get("parameters", {}).get("MODE", "LOGIC") in PASS_THROUGH_MODES)

    def source_clock(self, name, port):
        kind = self.cells[name]["type"]
        if kind == "DP16KD":
            # in the 36-bit mode port A writes and port B reads, so both data outputs follow CLKB
            wide = any(parameter_value(self.cells[name], key) == 36 for key in ("DATA_WIDTH_A", "DATA_WIDTH_B"))
            clock_ports = (["CLKB"] if wide else ["CLK" + port[2]]) if port[:3] in ("DOA", "DOB") else []
        else:
            clock_ports = CLOCK_PORTS.get(kind, [])
        return {net for net in (self.port_net(name, other) for other in clock_ports) if net}

    def fan_in(self, name, port):
        # registers and other non-logic outputs reached backwards through LUTs and carry
        # cells, and whether any cell on the way combines more than one signal
        sources, merging, seen = set(), False, set()
        stack = self.bits(name, port)
        while stack:
            bit = stack.pop()
            if bit in seen or bit not in self.driver:
                continue
            seen.add(bit)
            driver, driver_port = self.driver[bit]
            if self.passes_through(driver):
                directions = self.cells[driver]["port_directions"]
                inputs = [bit for other, direction in directions.items() if direction == "input"
                          for bit in self.bits(driver, other)]
                merging |= len(inputs) > 1
                stack.extend(inputs)
            else:
                sources.add((driver, driver_port))
        return sources, merging

    def cdc_marks(self, name):
        cell = self.cells[name]
        marks = set()
        if "cdc" in cell.get("attributes", {}):
            marks.add(cell["attributes"]["cdc"])
        if cell["type"] == "TRELLIS_FF":
            net = self.port_net(name, "Q")
            if net and "cdc" in self.net_attributes.get(net, {}):
                marks.add(self.net_attributes[net]["cdc"])
        return marks


def report_endpoints(report):
    # the report lists one unlabelled arrival for each clock that reaches an endpoint, so an
    # endpoint fed from several clocks is given the largest
    endpoints = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            capture = event_clock(endpoint["event"])
            if capture is None:
                continue
            key = (endpoint["cell"], endpoint["port"])
            entry = endpoints.setdefault(key, {"capture": capture, "delay": 0.0})
            entry["delay"] = max(entry["delay"], max(endpoint["delay"]))
    return endpoints


def classify(name, marks, sources, merging, delay, launch_period, capture_period):
    if len(marks) > 1:
        return None, "conflicting cdc marks"
    if not marks:
        return None, "unclassified destination"
    kind = next(iter(marks))
    if kind not in CLASSES:
        return None, f"unknown cdc mark {kind}"
    bound = {"gray": min(launch_period, capture_period),
             "held": 2 * capture_period,
             "sync": capture_period}[kind]
    if kind in ("gray", "sync") and (len(sources) != 1 or merging):
        return bound, "logic between the source register and the synchronizer"
    if kind in ("gray", "sync"):
        destination, source = copy_index(name), copy_index(next(iter(sources))[0])
        if destination is not None and source is not None and destination != source:
            return bound, f"copy {destination} synchronizes copy {source}"
    if delay > bound:
        return bound, "over bound"
    return bound, None


def main():
    parser = argparse.ArgumentParser(description="list and bound the clock-domain crossings of a routed design")
    parser.add_argument("routed_json")
    parser.add_argument("report_json")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.routed_json)
        report = json.load(open(arguments.report_json))
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"error: {error}")
    for section in ("fmax", "detailed_net_timings"):
        if section not in report:
            sys.exit(f"error: {arguments.report_json} has no {section} section "
                     f"(nextpnr needs --report and --detailed-timing-report)")

    periods = {clock: 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}
    endpoints = report_endpoints(report)
    errors = []

    # nextpnr gives a clock without a constraint its default target frequency, silently
    default = float(netlist.settings.get("target_freq", "0")) / 1e6
    for clock, figures in report["fmax"].items():
        if abs(figures["constraint"] - default) < 1e-3:
            errors.append(f"{clock_label(clock)} runs at the default target of {default:.2f} MHz, "
                          "so it has no constraint")

    # flip-flops fed from another clock must all have a delay in the report
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock = netlist.port_net(name, "CLK")
        for port in FLIP_FLOP_INPUTS:
            if (name, port) in endpoints:
                continue
            sources, _ = netlist.fan_in(name, port)
            launches = set().union(*(netlist.source_clock(*source) for source in sources))
            if launches - {clock}:
                errors.append(f"{name}.{port} is fed from another clock but has no delay in the timing report")

    rows = []
    for (name, port), endpoint in sorted(endpoints.items()):
        if name not in netlist.cells:
            errors.append(f"{name} is in the timing report but not in the routed netlist")
            continue
        capture = endpoint["capture"]
        sources, merging = netlist.fan_in(name, port)
        by_clock = {}
        for source in sources:
            for clock in netlist.source_clock(*source):
                by_clock.setdefault(clock, []).append(source[0])

        marks = netlist.cdc_marks(name)
        for launch in sorted(set(by_clock) - {capture}):
            launched = sorted(by_clock[launch])
            unknown = [clock_label(clock) for clock in (launch, capture) if clock not in periods]
            if unknown:
                bound, problem = None, f"no period for {' and '.join(unknown)} in the report"
            else:
                bound, problem = classify(name, marks, sources, merging, endpoint["delay"],
                                          periods[launch], periods[capture])
            rows.append((clock_label(launch), clock_label(capture), "/".join(sorted(marks)) or "-", f"{name}.{port}",
                         launched[0] if len(launched) == 1 else f"{len(launched)} registers",
                         f"{endpoint['delay']:.2f}", f"{bound:.2f}" if bound is not None else "-",
                         problem or "ok"))
            if problem:
                errors.append(f"{name}.{port} from {clock_label(launch)}: {problem}")

    rows.sort()
    print("| From | To | Class | Destination | Source | Delay (ns) | Bound (ns) | Result |")
    print("|---|---|---|---|---|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")
    print()
    print(f"crossings: {len(rows)}, failures: {len(errors)}")
    for error in errors:
        print(f"FAIL {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
