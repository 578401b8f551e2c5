#!/usr/bin/env python3
import argparse
import csv
import json
import os
import shutil
import sys

sys.dont_write_bytecode = True
from check_crossings import Netlist, event_clock

CLOCK_PORT = "fe_clk"
DATA_PORTS = ("fe_i", "fe_q")
EDGES = {"INV": "falling", "CLK": "rising"}
ASSUMED = ("clock_high", "clock_to_output", "length_mismatch", "clock_network", "clock_skew")


class Unreadable(Exception):
    pass


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(line for line in handle if not line.startswith("#")))
    except (OSError, csv.Error) as error:
        raise Unreadable(f"cannot read {path}: {error}")


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


def assumed_figures(path):
    figures = {}
    for row in read_rows(path):
        try:
            figures[row["figure"]] = (float(row["minimum"]), float(row["maximum"]))
        except (KeyError, TypeError, ValueError):
            raise Unreadable(f"{path}: cannot read the row {row}")
    missing = [name for name in ASSUMED if name not in figures]
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)}")
    return figures


def default_database():
    # the database installed beside the Trellis tools
    tool = shutil.which("ecppack")
    if tool is None:
        return None
    return os.path.join(os.path.dirname(os.path.realpath(tool)), "..", "share", "trellis", "database",
                        "ECP5", "timing", "speed_7", "cells.json")


def device_figures(path, io_type):
    cells = read_json(path)
    try:
        buffer = next(entry for entry in cells[f"PIO:IOTYPE={io_type}"]
                      if entry["type"] == "IOPath" and entry["from_pin"] == "PAD" and entry["to_pin"] == "PADDI")
        register = next(entry for entry in cells["IOLOGIC:MODE=IREG"]
                        if entry["type"] == "SetupHold" and entry["pin"] == "DI")
    except (KeyError, StopIteration, TypeError):
        raise Unreadable(f"{path} has no {io_type} input buffer or input register timing")
    delays = buffer["rising"] + buffer["falling"]
    return {"input_buffer": (min(delays) / 1000.0, max(delays) / 1000.0),
            "setup": max(register["setup"]) / 1000.0, "hold": max(register["hold"]) / 1000.0}


def margins(edge, period, figures, device, data_route, clock_route):
    # times at the register from the rising edge of fe_clk at its pin, on which the front end launches
    high = (figures["clock_high"][0] * period, figures["clock_high"][1] * period)
    data = (figures["clock_to_output"][0] + figures["length_mismatch"][0] + device["input_buffer"][0] + data_route[0],
            figures["clock_to_output"][1] + figures["length_mismatch"][1] + device["input_buffer"][1] + data_route[1])
    clock = (device["input_buffer"][0] + clock_route[0] + figures["clock_network"][0],
             device["input_buffer"][1] + clock_route[1] + figures["clock_network"][1])
    if edge == "falling":
        setup = high[0] + clock[0] - data[1] - device["setup"]
        hold = period + data[0] - high[1] - clock[1] - device["hold"]
    else:
        setup = period + clock[0] - data[1] - device["setup"]
        hold = data[0] - clock[1] - device["hold"]
    return setup, hold


def report_arrivals(report):
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if event_clock(endpoint["event"]) is None:
                continue
            key = (endpoint["cell"], endpoint["port"])
            arrivals[key] = max(arrivals.get(key, 0.0), max(endpoint["delay"]))
    return arrivals


def input_users(netlist):
    users = {}
    for name, cell in netlist.cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for bit in netlist.bits(name, port):
                    users.setdefault(bit, []).append((name, port))
    return users


def endpoints_after(netlist, users, net_name):
    # register and other non-logic inputs reached forward from a net through LUTs and carry cells
    pending = [bit for bit, name in netlist.net_names.items() if name == net_name]
    found, seen = set(), set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, port in users.get(bit, []):
            if netlist.passes_through(name):
                directions = netlist.cells[name]["port_directions"]
                pending += [out for other, kind in directions.items() if kind == "output"
                            for out in netlist.bits(name, other)]
            else:
                found.add((name, port))
    return found


def main():
    parser = argparse.ArgumentParser(description="front-end input timing budget of a routed run")
    parser.add_argument("routed_dir", help="run folder with routed.json, report.json and fe_routes.json")
    parser.add_argument("budget", help="assumed figures (constraints/fe_budget.csv)")
    parser.add_argument("--clocks", default="constraints/clocks.csv")
    parser.add_argument("--pins", default="constraints/pins.csv")
    parser.add_argument("--database", default=default_database(), help="Trellis cells.json of speed grade 7")
    arguments = parser.parse_args()

    errors = []
    try:
        figures = assumed_figures(arguments.budget)
        clocks = {row["clock"]: float(row["mhz"]) for row in read_rows(arguments.clocks)}
        if CLOCK_PORT not in clocks:
            raise Unreadable(f"{arguments.clocks} has no {CLOCK_PORT}")
        period = 1000.0 / clocks[CLOCK_PORT]
        pins = [row for row in read_rows(arguments.pins) if row["port"].split("[")[0] in DATA_PORTS]
        io_types = {row["io_type"] for row in read_rows(arguments.pins)
                    if row["port"] == CLOCK_PORT or row in pins}
        if not pins or len(io_types) != 1:
            raise Unreadable(f"{arguments.pins}: front-end pins {len(pins)}, I/O standards {sorted(io_types)}")
        if arguments.database is None:
            raise Unreadable("no Trellis database (ecppack is not installed)")
        device = device_figures(arguments.database, io_types.pop())
        routes = read_json(os.path.join(arguments.routed_dir, "fe_routes.json"))
        if "error" in routes:
            raise Unreadable(f"fe_routes.json holds the hook's failure: {routes['error'].strip().splitlines()[-1]}")
        report = read_json(os.path.join(arguments.routed_dir, "report.json"))
        if "detailed_net_timings" not in report:
            raise Unreadable("report.json has no detailed_net_timings (nextpnr needs --detailed-timing-report)")
        netlist = Netlist(os.path.join(arguments.routed_dir, "routed.json"))
    except Unreadable as error:
        sys.exit(f"error: {error}")
    except (KeyError, ValueError, ZeroDivisionError) as error:
        sys.exit(f"error: cannot read the figures: {error}")
    arrivals = report_arrivals(report)
    fabric_users = input_users(netlist)

    print("| Figure | Minimum (ns) | Maximum (ns) | Source |")
    print("|---|---|---|---|")
    print(f"| {CLOCK_PORT} period | {period:.3f} | {period:.3f} | clock table |")
    for name in ASSUMED:
        low, high = figures[name]
        if name == "clock_high":
            low, high = low * period, high * period
        print(f"| {name} | {low:.3f} | {high:.3f} | assumed |")
    print(f"| input_buffer | {device['input_buffer'][0]:.3f} | {device['input_buffer'][1]:.3f} | device |")
    print(f"| input register setup and hold | {device['setup']:.3f} | {device['hold']:.3f} | device |")
    print()

    # every data pin in exactly one input register of its I/O cell
    registers = {}
    for row in routes.get("registers", []):
        registers.setdefault(row.get("pin"), []).append(row)
    rows, edges, worst_setup, worst_hold, worst_path = [], set(), None, None, None
    for pin in sorted(row["port"] for row in pins):
        loads = registers.get(pin, [])
        if len(loads) != 1:
            errors.append(f"{pin} drives {len(loads)} cells, not one input register")
            continue
        register = loads[0]
        parameters = register.get("parameters", {})
        if register.get("type") not in ("IOLOGIC", "SIOLOGIC") or parameters.get("FF.INREGMODE") != "FF":
            errors.append(f"{pin} is registered in {register.get('cell')} ({register.get('type')}), "
                          "not in the input register of its I/O cell")
            continue
        edge = EDGES.get(parameters.get("CLKIMUX"))
        if edge is None:
            errors.append(f"{pin}: input register clock select {parameters.get('CLKIMUX')} is not a clock edge")
            continue
        edges.add(edge)
        if "clock_route_ns" not in register or "data_route_ns" not in register:
            errors.append(f"{pin}: no routed clock or data delay (the clock does not come from {CLOCK_PORT})")
            continue
        setup, hold = margins(edge, period, figures, device, register["data_route_ns"], register["clock_route_ns"])
        worst_setup = setup if worst_setup is None else min(worst_setup, setup)
        worst_hold = hold if worst_hold is None else min(worst_hold, hold)

        # the path from the input register to the first fabric registers
        output = register.get("output_net")
        endpoints = endpoints_after(netlist, fabric_users, output) if output else set()
        if not endpoints:
            errors.append(f"{pin}: no register after {register['cell']} in the routed netlist")
        window = period * (1.0 - figures["clock_high"][1]) if edge == "falling" else period
        window -= figures["clock_skew"][1]
        path_margins = []
        for endpoint in sorted(endpoints):
            if endpoint not in arrivals:
                errors.append(f"{pin}: {endpoint[0]}.{endpoint[1]} has no arrival in the timing report")
                continue
            path_margins.append(window - arrivals[endpoint])
        path = min(path_margins) if path_margins else None
        if path is not None:
            worst_path = path if worst_path is None else min(worst_path, path)
        for label, value in (("setup", setup), ("hold", hold), ("register to fabric", path)):
            if value is not None and value < 0:
                errors.append(f"{pin}: {label} margin {value:.3f} ns")
        rows.append((pin, register["cell"], register.get("bel", "-"), edge,
                     f"{register['data_route_ns'][1]:.3f}",
                     f"{register['clock_route_ns'][0]:.3f} to {register['clock_route_ns'][1]:.3f} "
                     f"({register.get('clock_pips', '-')} pips"
                     f"{'' if register.get('clock_route_complete') else ', branch not modelled'})",
                     f"{setup:.3f}", f"{hold:.3f}", "-" if path is None else f"{path:.3f}"))
    if len(edges) > 1:
        errors.append("the input registers capture on different edges")

    print("| Pin | Register | Site | Edge | Data route (ns) | Clock route (ns) | Setup margin (ns) "
          "| Hold margin (ns) | Register to fabric margin (ns) |")
    print("|---|---|---|---|---|---|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")
    print()

    def shown(value):
        return "-" if value is None else f"{value:.3f} ns"

    print(f"Front-end inputs: {len(rows)} of {len(pins)} pins in input registers, "
          f"{'/'.join(sorted(edges)) or 'no'} edge, worst setup margin {shown(worst_setup)}, "
          f"worst hold margin {shown(worst_hold)}, register to fabric {shown(worst_path)}")
    for error in errors:
        print(f"FAIL {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
