#!/usr/bin/env python3
"""Single-upset campaign over a shortened capture and search in the Verilator testbench."""

import argparse
import collections
import concurrent.futures
import json
import os
import random
import re
import subprocess
import sys
import time

CLOCK_MHZ = {"fe_clk": 40.92, "sram_clk": 120.0, "corr_clk": 75.0, "ctrl_clk": 50.0}
PROTECTED = ("triplicated", "io_register")
BENCH_MEMORIES = ("core.capture_fifo.memory", "core.replay_a_fifo.memory", "core.replay_b_fifo.memory",
                  "core.correlator.front.code_memory.memory", "core.correlator.back.results.memory")
FIFO_MEMORIES = BENCH_MEMORIES[:3]
MAP_SLICE = re.compile(r"core\.correlator\.back\.results\.slice\[(\d+)\]\.entries\.words$")
EVENTS = ("load", "handshake")
DATAPATH_GROUPS = (
    ("lanes", 0.25, re.compile(r"core\.correlator\.lanes\[\d+\]\.")),
    ("accumulators", 0.20, re.compile(r"core\.correlator\.back\.unit\[\d+\]\.accumulator\.")),
    ("transforms", 0.20, re.compile(r"core\.correlator\.back\.quadrant\[\d+\]\.transform\.")),
    ("ncos", 0.15, re.compile(r"core\.correlator\.front\.(replica_source|wipe)\.")),
    ("other", 0.20, None),
)
REPORT = ("RESULT_STATUS[1:0]", "RESULT_DELAY", "RESULT_FREQUENCY", "RESULT_PEAK", "RESULT_FLOOR_LOW",
          "RESULT_FLOOR_HIGH", "RESULT_CELL")
BOOKKEEPING = ("RESULT_STATUS bookkeeping", "RESULT_PASS", "SEARCH_PROGRESS")
RESULT_NAMES = {
    "register 0x0020": "RESULT_STATUS", "register 0x0021": "RESULT_DELAY", "register 0x0022": "RESULT_FREQUENCY",
    "register 0x0023": "RESULT_PEAK", "register 0x0024": "RESULT_FLOOR_LOW", "register 0x0025": "RESULT_FLOOR_HIGH",
    "register 0x0026": "RESULT_CELL", "register 0x0027": "RESULT_PASS", "register 0x0028": "SEARCH_PROGRESS",
    "ecc 0x0040": "ECC_SRAM_A", "ecc 0x0041": "ECC_SRAM_B", "ecc 0x0042": "ECC_CODE_RAM",
    "ecc 0x0043": "ECC_RESULT_MAP", "status": "STATUS", "irq": "IRQ_STATUS and lines",
}


class CampaignError(Exception):
    pass


def read_targets(path):
    registers = []
    datapath = []
    memories = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "flop":
                    kind, clock, name, position, copies = fields[1], fields[2], fields[3], int(fields[4]), int(fields[5])
                    entry = (clock, name, position, fields[6:6 + copies])
                    if len(entry[3]) != copies:
                        raise ValueError
                elif fields[0] == "memory":
                    kind, clock, name = fields[1], fields[2], fields[3]
                    words, width, copies = int(fields[4]), int(fields[5]), int(fields[6])
                    entry = (clock, name, words, width, fields[7:7 + copies])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CampaignError(f"{path}:{number}: unparsed line") from None
            if fields[0] == "memory":
                if kind == "secded_ram":
                    memories.append(entry)
                elif kind in PROTECTED:
                    clock, name, words, width, copies = entry
                    registers += [(clock, name, bit, copies) for bit in range(words * width)]
                else:
                    datapath.append((entry[0], name, 0, words * width, width))
            elif kind in PROTECTED:
                registers.append(entry)
            else:
                datapath.append((entry[0], name, entry[2], 1, None))
    return registers, datapath, memories


def ram_words(memories, capture_words, rng):
    """One flip for every protected RAM word: (memory, word, bit, width)."""
    words = []
    slices = {}
    for clock, name, count, width, _ in memories:
        match = MAP_SLICE.match(name)
        if match:
            slices[int(match.group(1))] = (name, count, width)
        elif name in BENCH_MEMORIES:
            words += [(name, word, rng.randrange(width), width) for word in range(count)]
        else:
            raise CampaignError(f"protected memory {name} has no flip in the testbench")
    if slices:
        if sorted(slices) != list(range(len(slices))):
            raise CampaignError("result map slices are not numbered from 0")
        entries = slices[0][1]
        widths = [slices[index][2] for index in range(len(slices))]
        for entry in range(entries):
            bit = rng.randrange(sum(widths))
            for index, width in enumerate(widths):
                if bit < width:
                    words.append((slices[index][0], entry, bit, width))
                    break
                bit -= width
    for side, name in ((0, "sram_a"), (1, "sram_b")):
        for word in range((capture_words + 1 - side) // 2):
            words.append((name, word, rng.randrange(36), 36))
    return words


def capture_words(config):
    with open(config) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if len(fields) == 2 and fields[0] == "reg.CAPTURE_WORDS":
                return int(fields[1], 0)
    raise CampaignError(f"{config} sets no reg.CAPTURE_WORDS")


def datapath_group(name):
    return next(group for group, _, pattern in DATAPATH_GROUPS if pattern is None or pattern.match(name))


def draw_datapath(datapath, count, rng):
    """count bits shared out over the groups: (group, clock, name, bit, word width of a RAM). Half of a
    group's share is drawn over its bits, which the large RAMs dominate, and half over its register
    names in turn, which reaches the small control registers."""
    kinds = collections.defaultdict(lambda: collections.defaultdict(list))
    for part in datapath:
        kinds[datapath_group(part[1])][re.sub(r"\[\d+\]", "", part[1])].append(part)
    weights = {group: share for group, share, _ in DATAPATH_GROUPS if kinds[group]}
    exact = {group: count * share / sum(weights.values()) for group, share in weights.items()}
    quotas = {group: int(value) for group, value in exact.items()}
    for group in sorted(exact, key=lambda group: quotas[group] - exact[group])[:count - sum(quotas.values())]:
        quotas[group] += 1

    def bit_of(parts):
        position = rng.randrange(sum(part[3] for part in parts))
        for clock, name, first, bits, width in parts:
            if position < bits:
                return clock, name, first + position, width
            position -= bits

    drawn = []
    for group, _, _ in DATAPATH_GROUPS:
        everything = [part for parts in kinds[group].values() for part in parts]
        order = []
        for index in range(quotas.get(group, 0)):
            if index % 2 == 0:
                drawn.append((group,) + bit_of(everything))
                continue
            if not order:
                order = sorted(kinds[group])
                rng.shuffle(order)
            drawn.append((group,) + bit_of(kinds[group][order.pop()]))
    return drawn, quotas


def report_changes(results, golden):
    """What a datapath flip changed in the results: report, bookkeeping, map, status, interrupt and ECC
    lines. RESULT_STATUS is split into its detection bits and the rest."""
    ours = dict(result_lines(results))
    theirs = dict(result_lines(golden))
    changed = []
    for key in sorted(set(ours) | set(theirs)):
        mine, other = ours.get(key), theirs.get(key)
        if mine == other:
            continue
        label = RESULT_NAMES.get(key, key)
        if label.startswith("entry "):
            label = "map " + label.split()[1]
        elif label == "RESULT_STATUS":
            detection = not mine or not other or (int(mine[0], 16) ^ int(other[0], 16)) & 3
            label = "RESULT_STATUS[1:0]" if detection else "RESULT_STATUS bookkeeping"
        if label not in changed:
            changed.append(label)
    return changed


def change_kind(changes):
    if not changes:
        return "no change"
    if any(change in REPORT for change in changes):
        return "report"
    if any(change in BOOKKEEPING for change in changes):
        return "bookkeeping"
    if all(change.startswith("map ") for change in changes):
        return "map only"
    return "irq or ecc"


def result_lines(text):
    for line in (text or "").splitlines():
        fields = line.split()
        if not fields or line.startswith("decodes "):
            continue
        if fields[0] in ("register", "ecc"):
            yield " ".join(fields[:2]), fields[2:]
        elif fields[0] == "entry":
            yield " ".join(fields[:4]), fields[4:]
        else:
            yield fields[0], fields[1:]


def bound_ns(clock, bound):
    return bound * 1000.0 / CLOCK_MHZ.get(clock, 40.92)


def schedule(flips, first_ns, last_ns, bound, rng, pps_ns):
    """Times in order, each flip at least one bound and a microsecond after the one before."""
    times = sorted(rng.uniform(first_ns, last_ns) for _ in flips)
    pps_index = None
    if pps_ns is not None:
        pps_index = next((index for index, drawn in enumerate(times) if drawn >= pps_ns - 2000.0 and index > 0), None)
        if pps_index is not None:
            times[pps_index] = pps_ns - 2000.0
    lines = []
    at = 0.0
    for index, (flip, drawn) in enumerate(zip(flips, times)):
        kind, clock, name, bit, copies = flip
        event = "time"
        if kind == "register" and index == 0:
            event, drawn = "reset", 0.0
        elif kind == "register" and index == pps_index:
            event = "pps"
        elif kind == "register" and rng.random() < 0.25:
            event = rng.choice(EVENTS)
        at = max(at, drawn)
        lines.append(f"{kind} {at:.1f} {event} {clock} {name} {bit} {len(copies)} {' '.join(copies)}".rstrip())
        at += bound_ns(clock, bound) + 1000.0
    return lines


def run_one(arguments, label, plan_lines, options=()):
    folder = os.path.join(arguments.build, "runs")
    os.makedirs(folder, exist_ok=True)
    plan = os.path.join(folder, f"{label}.plan")
    results = os.path.join(folder, f"{label}.results")
    log = os.path.join(folder, f"{label}.txt")
    with open(plan, "w") as handle:
        handle.write("\n".join(plan_lines) + ("\n" if plan_lines else ""))
    if os.path.exists(results):
        os.remove(results)
    command = [arguments.simulator, "+scenario=seu", f"+cfg={arguments.config}", f"+seu_plan={plan}",
               f"+seu_results={results}", f"+seu_bound={arguments.bound}", "+verilator+rand+reset+2",
               "+verilator+seed+1", *options]
    started = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = f"cannot run ({error})"
    return label, status, log, results, time.time() - started


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def outcome(status, log, results, golden):
    """Failures of one run, and whether its results equal the golden run's apart from the counters."""
    text = read_text(log) or ""
    reasons = []
    if status != 0:
        reasons.append(f"exit {status}")
    summary = re.findall(r"^tb: (\d+) passed, (\d+) failed", text, re.M)
    if not summary:
        reasons.append("no pass line")
    elif summary[-1][1] != "0":
        reasons.append(f"{summary[-1][1]} checks failed")
    result_text = read_text(results)
    if result_text is None:
        reasons.append("no results")
        same = False
    else:
        same = strip_counters(result_text) == strip_counters(golden)
        if not same:
            reasons.append("results differ from the golden run")
    return reasons, same, text


def strip_counters(text):
    return [line for line in (text or "").splitlines() if not line.startswith(("ecc ", "decodes "))]


def hierarchy(name, depth=2):
    return ".".join(re.sub(r"\[\d+\]", "", name).split(".")[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--netlist", help="names-kept netlist whose protected register count the list must match")
    parser.add_argument("--classes", default="doc/protection_classes.csv")
    parser.add_argument("--config", default="tests/cases/seu/campaign.cfg")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--bound", type=int, default=256)
    parser.add_argument("--flips-per-run", type=int, default=400)
    parser.add_argument("--sample", type=int, help="flip only this many registers and ten times as many RAM words")
    parser.add_argument("--datapath", type=int, default=0, help="datapath bits flipped, one a run")
    parser.add_argument("--golden", help="the log and results of an earlier golden run, without their extension")
    parser.add_argument("--with-copies", action="store_true", help="flip only registers with two copies found")
    parser.add_argument("--datapath-only", action="store_true", help="flip only the datapath sample")
    arguments = parser.parse_args()

    seed = arguments.seed if arguments.seed is not None else random.SystemRandom().randrange(1 << 31)
    print(f"seu: seed {seed}", flush=True)
    rng = random.Random(seed)
    try:
        registers, datapath, memories = read_targets(arguments.targets)
        words = [] if arguments.datapath_only else ram_words(memories, capture_words(arguments.config), rng)
    except (OSError, CampaignError) as error:
        print(f"seu: {error}", file=sys.stderr)
        return 2
    if arguments.datapath_only:
        registers = []
        if arguments.datapath <= 0 or not datapath:
            print("seu: no datapath bits to flip", file=sys.stderr)
            return 2
    elif not registers or not words:
        print("seu: no protected registers or RAM words", file=sys.stderr)
        return 2
    os.makedirs(arguments.build, exist_ok=True)
    print(f"seu: {len(registers)} protected register bits, {len(words)} protected RAM words, "
          f"{sum(part[3] for part in datapath)} datapath bits", flush=True)

    netlist_bits = None
    if arguments.netlist and not arguments.datapath_only:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import seu_flops
        try:
            rules = seu_flops.read_classes(arguments.classes)
            with open(arguments.netlist) as handle:
                flops, memories = seu_flops.design_flops(json.load(handle), "acq_top")
        except (OSError, ValueError, KeyError, seu_flops.NetlistError) as error:
            print(f"seu: {error}", file=sys.stderr)
            return 2
        classified, _, errors = seu_flops.check(flops, memories, rules)
        netlist_bits = sum(1 if "index" in item else item["words"] * item["width"]
                           for item in classified if item["class"] in PROTECTED)
        print(f"seu: netlist has {netlist_bits} protected register bits", flush=True)
        if errors or netlist_bits != len(registers):
            print(f"seu: the register list has {len(registers)} bits", file=sys.stderr)
            return 1

    # every datapath register and RAM at its highest bit, opened without a run, so that a name the
    # simulator lacks fails here and not only when a draw reaches it
    if arguments.datapath > 0:
        highest = {}
        for clock, name, first, bits, width in datapath:
            line = f"datapath 0.0 time {clock} {name} {first + bits - 1} 0" if width is None else \
                f"datapath 0.0 time {clock} {name}[{(first + bits - 1) // width}] {width - 1} 0"
            if width is not None or first + bits - 1 >= highest.get(name, (-1, ""))[0]:
                highest[name] = (first + bits - 1, line)
        _, status, log, _, seconds = run_one(arguments, "names", [line for _, line in highest.values()],
                                             ["+seu_open_only"])
        text = read_text(log) or ""
        missing = re.findall(r"^tb: FAIL seu: (.*)$", text, re.M)
        found = re.search(r"^tb: pass seu: plan names missing from the simulation", text, re.M)
        print(f"seu: {len(highest)} datapath registers and RAMs {'found' if found else 'not all found'} "
              f"in the simulation ({seconds:.0f} s)", flush=True)
        for line in missing[:20]:
            print(f"seu: {line}", flush=True)
        if not found or status != 0:
            print(f"seu: see {log}", file=sys.stderr)
            return 1

    # golden run, which also gives the time line
    if arguments.golden:
        label, status, log, results, seconds = "golden", 0, arguments.golden + ".txt", arguments.golden + ".results", 0
    else:
        label, status, log, results, seconds = run_one(arguments, "golden", [])
    golden = read_text(results)
    reasons, _, text = outcome(status, log, results, golden or "")
    print(f"seu: golden run {'passed' if not reasons else 'failed: ' + ', '.join(reasons)} in {seconds:.0f} s",
          flush=True)
    end = re.findall(r"^tb: \[([\d.]+) us\] seu: \d+ register flips agreed", text, re.M)
    pps = re.findall(r"^seu: pps edge at ([\d.]+) us", text, re.M)
    search = re.findall(r"^seu: search (start|end) at ([\d.]+) us", text, re.M)
    if reasons or not end:
        return 1
    last_ns = float(end[-1]) * 1000.0 - 30000.0
    pps_ns = float(pps[0]) * 1000.0 if pps else None

    if arguments.with_copies:
        registers = [flip for flip in registers if len(flip[3]) == 2]
    chosen = registers if arguments.sample is None else rng.sample(registers, min(arguments.sample, len(registers)))
    chosen_words = words if arguments.sample is None else rng.sample(words, min(10 * arguments.sample, len(words)))
    if arguments.sample is None and len(chosen) != len(registers):
        print("seu: register count differs from the netlist", file=sys.stderr)
        return 1
    rng.shuffle(chosen)
    runs = max(1, -(-len(chosen) // arguments.flips_per_run)) if chosen or chosen_words else 0
    # a capture word passes through a FIFO and an SRAM with its check bits, so FIFO words and SRAM
    # words are flipped in different runs; in one run two flips could meet in one word in flight
    fifo_words = [word for word in chosen_words if word[0] in FIFO_MEMORIES]
    other_words = [word for word in chosen_words if word[0] not in FIFO_MEMORIES]
    if fifo_words and other_words:
        runs = max(runs, 2)
    fifo_runs = range(1, runs, 2) if runs > 1 else range(runs)
    other_runs = range(0, runs, 2)
    run_words = collections.defaultdict(list)
    for group, indices in ((fifo_words, fifo_runs), (other_words, other_runs)):
        for position, word in enumerate(group):
            run_words[indices[position % len(indices)]].append(word)
    plans = []
    for index in range(runs):
        part = chosen[index::runs]
        lines = schedule([("register",) + flip for flip in part], 1000.0, last_ns, arguments.bound, rng, pps_ns)
        for memory, word, bit, width in run_words[index]:
            lines.append(f"ram {rng.uniform(1000.0, last_ns):.1f} {memory} {word} {bit} {width}")
        plans.append((f"flips{index:03d}", lines, part))

    # corr_clk bits are flipped while the search runs, fe_clk bits while the capture runs and the
    # others in either
    drawn = []
    if arguments.datapath > 0:
        times = dict(search)
        if pps_ns is None or "start" not in times or "end" not in times:
            print("seu: the golden run gives no PPS edge or search times", file=sys.stderr)
            return 1
        search_ns = float(times["start"]) * 1000.0, float(times["end"]) * 1000.0
        windows = {"corr_clk": search_ns, "fe_clk": (pps_ns, search_ns[0])}
        drawn, quotas = draw_datapath(datapath, arguments.datapath, rng)
        print("seu: datapath bits drawn " + ", ".join(f"{group} {quotas.get(group, 0)}"
                                                      for group, _, _ in DATAPATH_GROUPS), flush=True)
    for index, (group, clock, name, bit, width) in enumerate(drawn):
        at = rng.uniform(*windows.get(clock, (pps_ns, search_ns[1])))
        if width is not None:
            name, bit = f"{name}[{bit // width}]", bit % width
        plans.append((f"datapath{index:03d}", [f"datapath {at:.1f} time {clock} {name} {bit} 0"],
                      [(group, clock, name, bit, at)]))

    failures = collections.Counter()
    flips_reported = 0
    flip_failures = collections.Counter()
    flips_agreed = 0
    datapath_outcomes = collections.defaultdict(collections.Counter)
    datapath_errors = []
    failed_runs = []
    # an upset datapath can trip the RTL's own assertions, which would stop the run before its results
    datapath_options = ["+verilator+error+limit+1000"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_one, arguments, label, lines,
                               datapath_options if label.startswith("datapath") else ()): (label, part)
                   for label, lines, part in plans}
        for future in concurrent.futures.as_completed(futures):
            label, part = futures[future]
            _, status, log, results, seconds = future.result()
            reasons, same, text = outcome(status, log, results, golden)
            if label.startswith("datapath"):
                group, clock, name, bit, at = part[0]
                flipped = re.search(r"^tb: \[[\d.]+ us\] seu: datapath flip ", text, re.M) is not None
                finished = re.search(r"^tb: \d+ passed, \d+ failed", text, re.M) is not None
                if "not found in the simulation" in text or not flipped or not finished:
                    # a bit that was never flipped, or a run that stopped without its pass line, says
                    # nothing about the flip and fails the campaign
                    effect = "not found in the simulation" if "not found in the simulation" in text else \
                        "not flipped" if not flipped else f"run failed ({', '.join(reasons)})"
                    datapath_errors.append(label)
                    datapath_outcomes[group]["failed"] += 1
                elif read_text(results) is None:
                    effect = "search not finished, no results"
                    datapath_outcomes[group]["no results"] += 1
                else:
                    changes = report_changes(read_text(results), golden)
                    if not changes:
                        effect = "no change" if not reasons else f"no change, but {', '.join(reasons)}"
                    else:
                        effect = "changed " + ", ".join(changes)
                    datapath_outcomes[group][change_kind(changes)] += 1
                assertions = collections.Counter(re.findall(r"^\[\d+\] %Error: (\S+): Assertion failed in \S+: (.*)$",
                                                            text, re.M))
                for (place, message), count in sorted(assertions.items()):
                    effect += f"; assertion {place} '{message}' failed {count} times"
                print(f"seu: {label} {group} {name} bit {bit} at {at / 1000.0:.1f} us: {effect}", flush=True)
                continue
            agreed = len(re.findall(r"^seu: flip \S+ bit \d+ \(\w+\) agreed", text, re.M))
            flips_reported += len(re.findall(r"^seu: flip ", text, re.M))
            flips_agreed += agreed
            for name, detail in re.findall(r"^seu: flip (\S+) bit \d+ \(\w+\) (has \d+ copies|copies still .*)$",
                                           text, re.M):
                flip_failures[(hierarchy(name), detail.split(" after")[0])] += 1
            if agreed + sum(1 for _ in re.finditer(r"^seu: flip ", text, re.M)) == 0 and part:
                reasons.append("no flip reported")
            if reasons:
                failed_runs.append(label)
                for flip in part:
                    failures[hierarchy(flip[1])] += 1
            print(f"seu: {label} {'passed' if not reasons else 'failed: ' + ', '.join(reasons)} "
                  f"({len(part)} register flips, {agreed} agreed, {seconds:.0f} s)", flush=True)

    if not arguments.datapath_only:
        print(f"seu: {flips_reported} register flips reported by the testbench of {len(chosen)} planned", flush=True)
        print(f"seu: seed {seed}, {len(plans) - len(drawn)} runs, {len(failed_runs)} failed, {len(chosen)} register "
              f"flips, {flips_agreed} agreed again within {arguments.bound} clocks, {len(chosen_words)} RAM words "
              f"flipped")
    for (name, detail), count in sorted(flip_failures.items()):
        print(f"seu: {count:6d} flips in {name} {detail}")
    for name, count in sorted(failures.items()):
        print(f"seu: {count:6d} register flips in failed runs under {name}")
    if drawn:
        kinds = ("no change", "map only", "bookkeeping", "report", "irq or ecc", "no results", "failed")
        print("seu: datapath group    flipped " + " ".join(f"{kind:>11s}" for kind in kinds))
        for group, _, _ in DATAPATH_GROUPS:
            counts = datapath_outcomes[group]
            print(f"seu: datapath {group:12s} {sum(counts.values()):7d} "
                  + " ".join(f"{counts[kind]:11d}" for kind in kinds))
        print(f"seu: seed {seed}, {len(drawn)} datapath flips, {len(datapath_errors)} not made or not finished")
    protected_failed = failed_runs or flip_failures or flips_reported != len(chosen)
    return 1 if protected_failed or datapath_errors else 0


if __name__ == "__main__":
    sys.exit(main())
