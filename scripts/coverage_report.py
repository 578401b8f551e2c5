#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--minimum", type=float, required=True)
    parser.add_argument("--prefix", default="rtl/")
    parser.add_argument("data", nargs="+")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        info = os.path.join(folder, "coverage.info")
        subprocess.run(["verilator_coverage", "--write-info", info] + arguments.data, check=True)
        lines = {}
        current = None
        with open(info) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("SF:"):
                    path = os.path.relpath(line[3:])
                    current = path if path.startswith(arguments.prefix) else None
                elif line.startswith("DA:") and current:
                    number, count = line[3:].split(",")[:2]
                    key = (current, int(number))
                    lines[key] = max(lines.get(key, 0), int(count))

    if not lines:
        print(f"coverage: no line data for {arguments.prefix}")
        return 1
    files = sorted({path for path, _ in lines})
    for path in files:
        total = sum(1 for key in lines if key[0] == path)
        hit = sum(1 for key, count in lines.items() if key[0] == path and count > 0)
        print(f"coverage: {path} {hit}/{total} {100.0 * hit / total:.1f} %")
    hit = sum(1 for count in lines.values() if count > 0)
    percent = 100.0 * hit / len(lines)
    print(f"coverage: {arguments.prefix} lines {hit}/{len(lines)} {percent:.1f} % (minimum {arguments.minimum:g} %)")
    return 0 if percent >= arguments.minimum else 1


if __name__ == "__main__":
    sys.exit(main())
