#!/usr/bin/env python3
import csv
import sys


def rows(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def main(output):
    lines = ["# written by scripts/gen_lpf.py from constraints/pins.csv and constraints/clocks.csv"]

    lines.append("")
    lines.append("# clocks")
    for clock in rows("constraints/clocks.csv"):
        kind = "PORT" if clock["kind"] == "port" else "NET"
        lines.append(f'FREQUENCY {kind} "{clock["name"]}" {clock["mhz"]} MHZ;')

    lines.append("")
    lines.append("# pins")
    for pin in rows("constraints/pins.csv"):
        lines.append(f'LOCATE COMP "{pin["port"]}" SITE "{pin["pin"]}";')
        lines.append(f'IOBUF PORT "{pin["port"]}" IO_TYPE={pin["io_type"]};')

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "constraints/acq.lpf")
