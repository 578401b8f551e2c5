#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
from check_crossings import Netlist, clock_label, event_clock

RESOURCES = [
    ("TRELLIS_COMB", "LUT4 (TRELLIS_COMB)"),
    ("TRELLIS_FF", "flip-flops (TRELLIS_FF)"),
    ("DP16KD", "block RAM (DP16KD)"),
    ("MULT18X18D", "multipliers (MULT18X18D)"),
    ("TRELLIS_IO", "I/O (TRELLIS_IO)"),
]
SECTIONS = ("utilization", "fmax", "critical_paths", "detailed_net_timings")
WORST_PATHS = 3

errors = []


def read_log(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    constrained = set(re.findall(r"constraining clock net '([^']+)' to", text))
    constrained |= set(re.findall(r"Derived frequency constraint of [0-9.]+ MHz for net (\S+)", text))
    routed = text.rfind("Info: Routing complete.")
    finished = "Info: Program finished normally." in text
    final = text[routed:] if routed >= 0 else ""
    related = re.findall(r"Max frequency for (\S+ \S+?)\s*-> (\S+ \S+?)\s*: "
                         r"([-0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", final)
    holds = re.search(r"(\d+) Hold/min time violations", final)
    idle = re.findall(r"Clock '([^']+)' has no interior paths", final)
    return {"constrained": constrained, "routed": routed >= 0, "finished": finished, "related": related,
            "hold_violations": int(holds.group(1)) if holds else 0, "idle": sorted(set(idle))}


def utilization(report):
    print("| Resource | Used | Available | Use |")
    print("|---|---|---|---|")
    for key, label in RESOURCES:
        if key not in report["utilization"]:
            errors.append(f"utilization has no {key}")
            continue
        used, available = report["utilization"][key]["used"], report["utilization"][key]["available"]
        print(f"| {label} | {used} | {available} | {100.0 * used / available:.1f} % |")
    print()


def clocks(report, log):
    print("| Clock | Constraint (MHz) | Achieved (MHz) | Result |")
    print("|---|---|---|---|")
    if not report["fmax"]:
        errors.append("the report gives no clock")
    for clock, figures in sorted(report["fmax"].items()):
        label = clock_label(clock)
        result = "pass" if figures["achieved"] > figures["constraint"] else "FAIL"
        if label not in log["constrained"]:
            result = "FAIL (no frequency constraint)"
        if result != "pass":
            errors.append(f"clock {label}: {result}")
        print(f"| {label} | {figures['constraint']:.2f} | {figures['achieved']:.2f} | {result} |")
    for launch, capture, achieved, verdict, target in log["related"]:
        label = f"{clock_label(launch.split()[1])} -> {clock_label(capture.split()[1])}"
        if verdict != "PASS":
            errors.append(f"related clocks {label}: FAIL")
        print(f"| {label} | {float(target):.2f} | {float(achieved):.2f} | {verdict.lower()} |")
    for clock in log["idle"]:
        print(f"| {clock_label(clock)} | - | - | no same-clock path |")
    print()


def hold(log):
    if not log["routed"] or not log["finished"]:
        errors.append("hold status unknown, the log does not reach the end of routing")
        print("Hold status is unknown because the log does not reach the end of routing.")
    elif log["hold_violations"]:
        errors.append(f"{log['hold_violations']} hold violations")
        print(f"nextpnr reports {log['hold_violations']} hold violations after routing.")
    else:
        print("nextpnr reports no hold violation after routing.")
    print("nextpnr-ecp5 writes hold results only to its log and only when a path fails, so a finished log "
          "without a violation line means that hold is met. Its hold check adds no clock routing delay, "
          "only the logic delay in the clock path between related clocks.")
    print()


def worst_paths(report, netlist):
    # an endpoint fed from several clocks or pins has one arrival per launch clock in the
    # report, unlabelled, so only endpoints fed from their own clock alone are ranked
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            capture = event_clock(endpoint["event"])
            if capture is None:
                continue
            key = (endpoint["cell"], endpoint["port"])
            arrivals.setdefault(capture, {})
            arrivals[capture][key] = max(arrivals[capture].get(key, 0.0), max(endpoint["delay"]))

    critical = {event_clock(path["to"]): path for path in report["critical_paths"]
                if event_clock(path["to"]) and event_clock(path["from"]) == event_clock(path["to"])}
    for clock, figures in sorted(report["fmax"].items()):
        period = 1000.0 / figures["constraint"]
        print(f"{clock_label(clock)} (period {period:.2f} ns)")
        print()
        path = critical.get(clock)
        if path:
            total = sum(segment["delay"] for segment in path["path"])
            start, end = path["path"][0]["from"], path["path"][-1]["to"]
            print(f"Critical path {start['cell']}.{start['port']} to {end['cell']}.{end['port']}, "
                  f"{total:.2f} ns in {len(path['path'])} segments.")
            print()
        else:
            errors.append(f"clock {clock_label(clock)} has no critical path in the report")

        ranked = []
        for (cell, port), arrival in sorted(arrivals.get(clock, {}).items(), key=lambda item: -item[1]):
            if cell not in netlist.cells:
                errors.append(f"{cell} is in the timing report but not in the routed netlist")
                break
            sources, _ = netlist.fan_in(cell, port)
            launches = [netlist.source_clock(*source) for source in sources]
            if all(launch == {clock} for launch in launches):
                ranked.append((f"{cell}.{port}", arrival))
            if len(ranked) == WORST_PATHS:
                break
        print("| Endpoint | Arrival (ns) |")
        print("|---|---|")
        for endpoint, arrival in ranked:
            print(f"| {endpoint} | {arrival:.2f} |")
        print()


def check_status(routed_dir, name):
    try:
        with open(os.path.join(routed_dir, name + ".status")) as handle:
            return int(handle.read().split()[0])
    except (OSError, ValueError, IndexError):
        return None


def release(routed_dirs):
    # the committed seed comes first, and at least one other seed must pass with it
    rows, clocks_seen = [], []
    for routed_dir in routed_dirs:
        row = {"dir": routed_dir, "fmax": {}}
        try:
            report = json.load(open(os.path.join(routed_dir, "report.json")))
            for clock, figures in report["fmax"].items():
                label = clock_label(clock)
                row["fmax"][label] = figures
                if label not in clocks_seen:
                    clocks_seen.append(label)
        except (OSError, ValueError, KeyError):
            pass
        try:
            row["log"] = read_log(os.path.join(routed_dir, "nextpnr.log"))
        except OSError:
            row["log"] = None
        row["checks"] = {name: check_status(routed_dir, name)
                         for name in ("nextpnr", "summary", "crossings", "triplication", "fe_budget")}
        rows.append(row)

    def verdict(status):
        return "not run" if status is None else "pass" if status == 0 else "FAIL"

    clocks_seen.sort()
    header = ["Placement", "Routed"] + [f"{clock} (MHz)" for clock in clocks_seen] + \
        ["Hold", "Crossings", "Triplication", "Front-end inputs", "Result"]
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    passed = []
    for row in rows:
        log = row["log"]
        routed = "yes" if log and log["routed"] else "no"
        cells = []
        for clock in clocks_seen:
            figures = row["fmax"].get(clock)
            if figures is None:
                cells.append("-")
            else:
                mark = "" if figures["achieved"] > figures["constraint"] else " FAIL"
                cells.append(f"{figures['achieved']:.2f} of {figures['constraint']:.2f}{mark}")
        if not log or not log["routed"] or not log["finished"]:
            hold = "unknown"
        else:
            hold = f"{log['hold_violations']} violations" if log["hold_violations"] else "met"
        checks = row["checks"]
        result = all(status == 0 for status in checks.values()) and routed == "yes"
        passed.append(result)
        fields = [row["dir"], routed] + cells + [hold, verdict(checks["crossings"]), verdict(checks["triplication"]),
                                                 verdict(checks["fe_budget"]), "pass" if result else "FAIL"]
        print("| " + " | ".join(fields) + " |")
    print()
    committed, others = passed[0], sum(passed[1:])
    print(f"The committed placement {'passes' if committed else 'FAILS'}, "
          f"{others} of {len(passed) - 1} other placements pass.")
    sys.exit(0 if committed and others >= 1 else 1)


def main():
    parser = argparse.ArgumentParser(description="summarize a nextpnr-ecp5 run from its report and log")
    parser.add_argument("routed_dir", nargs="+")
    parser.add_argument("--release", action="store_true",
                        help="one table of several runs, the committed seed first, from their status files")
    arguments = parser.parse_args()
    if arguments.release:
        release(arguments.routed_dir)
    if len(arguments.routed_dir) != 1:
        sys.exit("error: give one run folder, or --release and several")
    arguments.routed_dir = arguments.routed_dir[0]

    report_path = os.path.join(arguments.routed_dir, "report.json")
    try:
        report = json.load(open(report_path))
        log = read_log(os.path.join(arguments.routed_dir, "nextpnr.log"))
        netlist = Netlist(os.path.join(arguments.routed_dir, "routed.json"))
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"error: {error}")
    missing = [section for section in SECTIONS if section not in report]
    if missing:
        sys.exit(f"error: {report_path} has no {', '.join(missing)} "
                 f"(nextpnr needs --report and --detailed-timing-report)")

    print(f"## Place and route, {arguments.routed_dir}")
    print()
    print("### Utilization")
    print()
    utilization(report)
    print("### Clocks")
    print()
    clocks(report, log)
    print("### Hold")
    print()
    hold(log)
    print("### Worst endpoints of each clock")
    print()
    worst_paths(report, netlist)

    if errors:
        print("### Failures")
        print()
        for error in errors:
            print(f"* {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
