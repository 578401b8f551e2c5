#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

FIELDS = ["id", "file", "line", "operator", "original", "check", "status"]

# fixed operator list: name -> (pattern, replacement function)
SWAPS = {
    "relational": [("<=", "<"), (">=", ">"), ("==", "!="), ("!=", "=="), (" < ", " <= "), (" > ", " >= ")],
    "arithmetic": [(" + ", " - "), (" - ", " + ")],
    "logical": [("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")],
}
OPERATORS = ["relational", "arithmetic", "logical", "constant", "condition", "lpf-frequency", "lpf-site"]
CODE_OPERATORS = ["relational", "arithmetic", "logical", "constant", "condition"]

CONSTANT = re.compile(r"(?<![\w'.])(\d+)(?![\w'.])")
CONDITION = re.compile(r"\bif\s*\((.*)\)")
FREQUENCY = re.compile(r"^(FREQUENCY \w+ \"[^\"]+\" )([0-9.]+)( MHZ;)$")
SITE = re.compile(r'^LOCATE COMP "[^"]+" SITE "([A-Z0-9]+)";$')


def code_part(line):
    return line.split("//", 1)[0]


# the target of a nonblocking assignment: a name with selects, or a concatenation, that starts a
# statement, after the start of the line, begin, else, a case label, a semicolon or the closing
# parenthesis of a condition; the <= after it is no operator
TARGET = re.compile(r"(?:[A-Za-z_][\w.]*(?:\s*\[[^\]]*\])*|\{[^{}]*\})\s*$")
STATEMENT_START = re.compile(r"(?:^|\bbegin|\belse|[;:)])\s*$")


def is_assignment(code, position):
    before = code[:position]
    target = TARGET.search(before)
    return target is not None and STATEMENT_START.search(before[:target.start()]) is not None


def operator_position(code, old):
    """The position of the first operator old in code, leaving out the <= of an assignment."""
    position = code.find(old)
    while position >= 0 and old == "<=" and is_assignment(code, position):
        position = code.find(old, position + len(old))
    if position < 0 or (old == " < " and "<=" in code):
        return None
    return position


def apply(operator, lines, index):
    """Returns the mutated copy of lines, or None where the operator does not apply."""
    line = lines[index]
    code = code_part(line)
    comment = line[len(code):]
    result = list(lines)
    if operator in SWAPS:
        for old, new in SWAPS[operator]:
            position = operator_position(code, old)
            if position is not None:
                result[index] = code[:position] + new + code[position + len(old):] + comment
                return result
        return None
    if operator == "constant":
        if code.lstrip().startswith(("localparam", "parameter", "module", "import", "`")):
            return None
        match = CONSTANT.search(code)
        if not match:
            return None
        value = str(int(match.group(1)) + 1)
        result[index] = code[:match.start(1)] + value + code[match.end(1):] + comment
        return result
    if operator == "condition":
        match = CONDITION.search(code)
        if not match:
            return None
        result[index] = code[:match.start(1)] + "!(" + match.group(1) + ")" + code[match.end(1):] + comment
        return result
    if operator == "lpf-frequency":
        match = FREQUENCY.match(line.rstrip("\n"))
        if not match:
            return None
        value = f"{float(match.group(2)) / 10:g}"
        result[index] = match.group(1) + value + match.group(3) + "\n"
        return result
    if operator == "lpf-site":
        here = SITE.match(line.rstrip("\n"))
        following = next((j for j in range(index + 1, len(lines)) if SITE.match(lines[j].rstrip("\n"))), None)
        if not here or following is None:
            return None
        there = SITE.match(lines[following].rstrip("\n"))
        result[index] = line.replace(f'SITE "{here.group(1)}"', f'SITE "{there.group(1)}"')
        result[following] = lines[following].replace(f'SITE "{there.group(1)}"', f'SITE "{here.group(1)}"')
        return result
    raise ValueError(f"unknown operator {operator}")


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def write_table(path, rows, header):
    with open(path, "w", newline="") as handle:
        handle.write(header)
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def locate(row):
    """Finds the row's line again by its text, so a moved line keeps its fault."""
    with open(row["file"]) as handle:
        lines = handle.readlines()
    matches = [i for i, line in enumerate(lines) if line.strip() == row["original"]]
    if not matches:
        return lines, None
    hint = int(row["line"]) - 1
    return lines, min(matches, key=lambda i: abs(i - hint))


def draw(arguments):
    rows = read_table(arguments.table) if os.path.exists(arguments.table) else []
    header = "# planted faults drawn by scripts/mutate.py; rows are only ever added\n"
    generator = random.Random(arguments.seed)
    files = sorted(arguments.files)
    operators = arguments.operators.split(",")
    added = 0
    attempts = 0
    while added < arguments.count:
        attempts += 1
        if attempts > 100000:
            sys.exit("mutate: no applicable line found")
        path = generator.choice(files)
        operator = generator.choice(operators)
        with open(path) as handle:
            lines = handle.readlines()
        index = generator.randrange(len(lines))
        text = lines[index].strip()
        if not text or text.startswith(("//", "#")) or apply(operator, lines, index) is None:
            continue
        if sum(1 for line in lines if line.strip() == text) > 1:
            continue
        if any(row["file"] == path and row["original"] == text and row["operator"] == operator for row in rows):
            continue
        rows.append({"id": f"M{len(rows) + 1}", "file": path, "line": index + 1, "operator": operator,
                     "original": text, "check": arguments.check, "status": "live"})
        added += 1
    write_table(arguments.table, rows, header)
    for row in rows[-added:]:
        print(f"{row['id']}: {row['file']}:{row['line']} {row['operator']}: {row['original']}")


def run_one(row, build, timeout):
    workspace = os.path.abspath(os.path.join(build, row["id"]))
    shutil.rmtree(workspace, ignore_errors=True)
    os.makedirs(workspace)
    tracked = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True,
                             text=True, check=True).stdout.split()
    for path in tracked:
        if os.path.isfile(path):
            os.makedirs(os.path.join(workspace, os.path.dirname(path)), exist_ok=True)
            shutil.copy2(path, os.path.join(workspace, path))
    lines, index = locate(row)
    if index is None:
        return row, "stale", f"line not found: {row['original']}"
    mutated = apply(row["operator"], lines, index)
    if mutated is None:
        return row, "stale", "operator no longer applies"
    with open(os.path.join(workspace, row["file"]), "w") as handle:
        handle.writelines(mutated)
    start = time.time()
    log = os.path.join(build, row["id"] + ".log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["make", "-C", workspace, f"BUILD={workspace}/build"] + row["check"].split(),
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return row, "timeout", f"check ran past {timeout} s"
    outcome = "caught" if status != 0 else "missed"
    return row, outcome, f"{row['check']} exit {status} after {time.time() - start:.0f} s, log {log}"


def run(arguments):
    rows = read_table(arguments.table)
    live = [row for row in rows if row["status"] == "live"]
    if len(live) < 3:
        print(f"mutate: only {len(live)} live planted faults, at least 3 needed")
        return 1
    if not any(row["file"].startswith("constraints/") or row["file"].startswith("scripts/") for row in live):
        print("mutate: no live planted fault in constraints or flow settings")
        return 1
    os.makedirs(arguments.build, exist_ok=True)
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = pool.map(lambda row: run_one(row, arguments.build, arguments.timeout), live)
        for row, outcome, detail in results:
            print(f"mutate: {row['id']} {row['file']}:{row['line']} {row['operator']}: {outcome} ({detail})")
            failures += outcome != "caught"
    for row in rows:
        if row["status"] != "live":
            print(f"mutate: {row['id']} listed as {row['status']}, not run")
    print(f"mutate: {len(live) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--table", default="tests/mutants.csv")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--operators", default=",".join(CODE_OPERATORS))
    drawing.add_argument("--check", required=True)
    drawing.add_argument("files", nargs="+")
    running = commands.add_parser("run")
    running.add_argument("--table", default="tests/mutants.csv")
    running.add_argument("--build", default="build/mutants")
    running.add_argument("--jobs", type=int, default=3)
    running.add_argument("--timeout", type=int, default=3600)
    applying = commands.add_parser("apply", help="print one line with the operator applied")
    applying.add_argument("--operator", required=True, choices=OPERATORS)
    applying.add_argument("line")
    arguments = parser.parse_args()
    if arguments.command == "apply":
        mutated = apply(arguments.operator, [arguments.line + "\n"], 0)
        if mutated is None:
            print(f"mutate: {arguments.operator} does not apply")
            return 1
        print(mutated[0], end="")
        return 0
    for name in getattr(arguments, "operators", "").split(",") if arguments.command == "draw" else []:
        if name not in OPERATORS:
            sys.exit(f"mutate: unknown operator {name}")
    return draw(arguments) if arguments.command == "draw" else run(arguments)


if __name__ == "__main__":
    sys.exit(main() or 0)
