#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

DATABASE = os.environ.get(
    "TRELLIS_DB", "/usr/local/share/trellis/database") + "/ECP5/LFE5U-85F/iodb.json"
VCCIO = {"LVCMOS18": "1.8", "LVCMOS33": "3.3"}
SIDES = {"fe_": "top", "pps": "top", "sram_a_": "left", "sram_b_": "right", "osc_clk": "left",
         "spi_": "bottom", "irq_": "bottom", "reset_n": "bottom"}

errors = []


def fail(message):
    errors.append(message)


def rows(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def parse_lpf(path):
    locate, io_type, frequency = {}, {}, {}
    patterns = [
        (re.compile(r'^LOCATE COMP "([^"]+)" SITE "([A-Z0-9]+)";$'), locate),
        (re.compile(r'^IOBUF PORT "([^"]+)" IO_TYPE=([A-Z0-9]+);$'), io_type),
        (re.compile(r'^FREQUENCY (?:PORT|NET) "([^"]+)" ([0-9.]+) MHZ;$'), frequency),
    ]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            for pattern, table in patterns:
                match = pattern.match(line)
                if match:
                    if match.group(1) in table:
                        fail(f"{path}:{number}: {match.group(1)} constrained twice")
                    table[match.group(1)] = match.group(2)
                    break
            else:
                fail(f"{path}:{number}: unparsed line: {line}")
    return locate, io_type, frequency


def top_module(path):
    design = json.load(open(path))
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        fail(f"{path}: expected one top module, found {len(tops)}")
        return {"ports": {}, "netnames": {}}
    return tops[0]


def top_ports(top):
    names = set()
    for name, port in top["ports"].items():
        width = len(port["bits"])
        if width == 1 and not name.endswith("]"):
            names.add(name)
        else:
            names.update(f"{name}[{bit}]" for bit in range(width))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/acq.lpf")
    parser.add_argument("--netlist", help="synthesized JSON whose top ports must all be placed")
    arguments = parser.parse_args()

    pins = rows("constraints/pins.csv")
    banks = {row["bank"]: row for row in rows("constraints/banks.csv")}
    clocks = rows("constraints/clocks.csv")
    locate, io_type, frequency = parse_lpf(arguments.lpf)

    database = json.load(open(DATABASE))
    package = database["packages"]["CABGA554"]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}

    # pin table against the package
    used = {}
    for row in pins:
        port, pin = row["port"], row["pin"]
        if pin in used:
            fail(f"pin {pin} used by {used[pin]} and {port}")
        used[pin] = port
        if pin not in package:
            fail(f"{port}: pin {pin} is not in CABGA554")
            continue
        location = package[pin]
        meta = metadata[(location["row"], location["col"], location["pio"])]
        if str(meta["bank"]) != row["bank"]:
            fail(f"{port}: pin {pin} is in bank {meta['bank']}, table says {row['bank']}")
        bank = banks.get(row["bank"])
        if bank is None:
            fail(f"{port}: bank {row['bank']} has no VCCIO entry")
            continue
        if VCCIO.get(row["io_type"]) != bank["vccio"]:
            fail(f"{port}: {row['io_type']} in bank {row['bank']} at {bank['vccio']} V")
        for prefix, side in SIDES.items():
            if port.startswith(prefix) and bank["side"] != side:
                fail(f"{port}: bank {row['bank']} is on the {bank['side']} side, expected {side}")
        function = meta.get("function", "")
        if port == "fe_clk" and "PCLK" not in function:
            fail(f"fe_clk on {pin} ({function or 'no clock function'}), expected a PCLK pin")
        if port == "osc_clk" and not ("GPLL" in function and "T_IN" in function):
            fail(f"osc_clk on {pin} ({function or 'no clock function'}), expected a GPLL input")

    # constraint file against the tables
    expected_locate = {row["port"]: row["pin"] for row in pins}
    expected_type = {row["port"]: row["io_type"] for row in pins}
    for port in sorted(set(expected_locate) | set(locate)):
        if expected_locate.get(port) != locate.get(port):
            fail(f"{port}: LOCATE {locate.get(port)} in the LPF, {expected_locate.get(port)} in the table")
        if expected_type.get(port) != io_type.get(port):
            fail(f"{port}: IO_TYPE {io_type.get(port)} in the LPF, {expected_type.get(port)} in the table")
    expected_frequency = {row["name"]: row["mhz"] for row in clocks}
    for name in sorted(set(expected_frequency) | set(frequency)):
        if name not in frequency or name not in expected_frequency or \
                float(frequency[name]) != float(expected_frequency[name]):
            fail(f"{name}: {frequency.get(name)} MHz in the LPF, {expected_frequency.get(name)} MHz in the table")

    # every top port has a pin
    if arguments.netlist:
        top = top_module(arguments.netlist)
        ports = top_ports(top)
        for clock in clocks:
            if clock["kind"] == "net" and clock["name"] not in top["netnames"]:
                fail(f"clock net {clock['name']} is not in the netlist")
        for port in sorted(ports - set(expected_locate)):
            fail(f"top port {port} has no pin")
        for port in sorted(set(expected_locate) - ports):
            fail(f"pin table entry {port} is not a top port")

    for message in errors:
        print(f"check_constraints: {message}")
    checked = len(pins) + len(clocks)
    print(f"check_constraints: {checked - min(len(errors), checked)} passed, {len(errors)} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
