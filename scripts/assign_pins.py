#!/usr/bin/env python3
import csv
import json
import os
import sys

DATABASE = os.environ.get(
    "TRELLIS_DB", "/usr/local/share/trellis/database") + "/ECP5/LFE5U-85F/iodb.json"


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def sram_ports(side):
    ports = [f"sram_{side}_clk"]
    ports += bus(f"sram_{side}_addr", 21)
    ports += bus(f"sram_{side}_dq", 36)
    ports += [f"sram_{side}_ce_n", f"sram_{side}_we_n", f"sram_{side}_adv_ld_n", f"sram_{side}_oe_n"]
    ports += bus(f"sram_{side}_bw_n", 4)
    return ports


def main():
    database = json.load(open(DATABASE))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    by_bank = {}
    for pin, location in database["packages"]["CABGA554"].items():
        meta = metadata[(location["row"], location["col"], location["pio"])]
        by_bank.setdefault(meta["bank"], []).append(
            (location["row"], location["col"], location["pio"], pin, meta.get("function", "")))
    for bank in by_bank:
        by_bank[bank].sort()

    def take(banks, count, reserved):
        pins = [entry for bank in banks for entry in by_bank[bank] if entry[3] not in reserved]
        if len(pins) < count:
            sys.exit(f"banks {banks} have {len(pins)} free pins, {count} needed")
        chosen = pins[:count]
        reserved.update(entry[3] for entry in chosen)
        return [entry[3] for entry in chosen]

    bank_of = {entry[3]: bank for bank, entries in by_bank.items() for entry in entries}
    rows = []
    reserved = {"A12", "C2"}
    rows.append(("fe_clk", "A12", "LVCMOS18", "in"))
    front = ["pps"] + bus("fe_i", 3) + bus("fe_q", 3)
    for port, pin in zip(front, take([0], len(front), reserved)):
        rows.append((port, pin, "LVCMOS18", "in"))
    rows.append(("osc_clk", "C2", "LVCMOS33", "in"))

    for side, banks in (("a", [7, 6]), ("b", [2, 3])):
        ports = sram_ports(side)
        for port, pin in zip(ports, take(banks, len(ports), reserved)):
            direction = "inout" if "_dq[" in port else "out"
            rows.append((port, pin, "LVCMOS33", direction))

    host = [("spi_a_sck", "in"), ("spi_a_cs_n", "in"), ("spi_a_mosi", "in"), ("spi_a_miso", "out"),
            ("spi_b_sck", "in"), ("spi_b_cs_n", "in"), ("spi_b_mosi", "in"), ("spi_b_miso", "out"),
            ("irq_a", "out"), ("irq_b", "out"), ("reset_n", "in")]
    for (port, direction), pin in zip(host, take([4], len(host), reserved)):
        rows.append((port, pin, "LVCMOS33", direction))

    with open("constraints/pins.csv", "w", newline="") as handle:
        handle.write("# written by scripts/assign_pins.py from the Trellis database\n")
        writer = csv.writer(handle)
        writer.writerow(["port", "pin", "bank", "io_type", "direction"])
        for port, pin, io_type, direction in rows:
            writer.writerow([port, pin, bank_of[pin], io_type, direction])
    print(f"{len(rows)} pins")


if __name__ == "__main__":
    main()
