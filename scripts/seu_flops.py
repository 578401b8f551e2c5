#!/usr/bin/env python3
"""Flip-flops and memories of a yosys netlist, classified by doc/protection_classes.csv."""

import argparse
import collections
import csv
import functools
import json
import re
import sys

CLASSES = ("triplicated", "secded_ram", "datapath", "io_register")
RAM_CLASSES = ("secded_ram",)

FLOP_CELLS = {
    "TRELLIS_FF", "OFS1P3BX", "OFS1P3DX", "OFS1P3IX", "OFS1P3JX", "IFS1P3BX", "IFS1P3DX", "IFS1P3IX",
    "IFS1P3JX", "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
    "$aldff", "$aldffe", "$ff",
}
LUT_RAM_CELLS = {"TRELLIS_DPR16X4"}
BLOCK_RAM_CELLS = {"DP16KD", "PDPW16KD"}


class NetlistError(Exception):
    pass


def read_classes(path):
    rules = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), start=2):
            pattern = (row.get("pattern") or "").strip()
            kind = (row.get("class") or "").strip()
            if not pattern or kind not in CLASSES:
                raise NetlistError(f"{path}:{number}: need a pattern and one of {', '.join(CLASSES)}")
            rules.append((pattern, kind, number, pattern_regex(pattern)))
    if not rules:
        raise NetlistError(f"{path}: no patterns")
    return rules


def base_name(name):
    """Hierarchical name with the trailing index of a memory word removed."""
    return re.sub(r"\[\d+\]$", "", name)


def pattern_regex(pattern):
    """A * stays within one name component and ** crosses components."""
    text = ""
    index = 0
    while index < len(pattern):
        character = pattern[index]
        if pattern.startswith("**", index):
            text += ".*"
            index += 2
            continue
        if character == "*":
            text += "[^.]*"
        elif character == "?":
            text += "[^.]"
        elif character == "[":
            end = pattern.find("]", index + 1)
            if end < 0:
                raise NetlistError(f"unclosed [ in {pattern}")
            body = pattern[index + 1:end]
            text += "[^" + re.escape(body[1:]) + "]" if body.startswith("!") else "[" + re.escape(body) + "]"
            index = end + 1
            continue
        else:
            text += re.escape(character)
        index += 1
    return re.compile(text + r"\Z")


def classify(name, rules):
    """Returns the matching (pattern, class, line) rules of one hierarchical name."""
    return [rule for rule in rules if rule[3].match(name)]


# assignment targets of the always_ff block that a cell's src attribute points at

_source_cache = {}


def _lines(path):
    if path not in _source_cache:
        try:
            with open(path) as handle:
                _source_cache[path] = handle.read().splitlines()
        except OSError:
            _source_cache[path] = None
    return _source_cache[path]


@functools.lru_cache(maxsize=None)
def assigned_names(src):
    if not src:
        return None
    location = src.split("|")[0]
    match = re.match(r"(.+?):(\d+)(?:\.\d+)?", location)
    if not match:
        return None
    lines = _lines(match.group(1))
    if lines is None:
        return None
    first = int(match.group(2)) - 1
    block = []
    depth = 0
    for index in range(first, len(lines)):
        text = re.sub(r"//.*", "", lines[index])
        if index > first and depth == 0 and not text.strip():
            break
        block.append(text)
        depth += len(re.findall(r"\bbegin\b", text)) - len(re.findall(r"\bend\b", text))
        if index > first and depth <= 0 and re.search(r"\bend\b", text):
            break
    names = set(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*(?:\.\w+\s*)*<=", "\n".join(block)))
    return names or None


def leaf(name):
    return re.sub(r"(\[\d+\])+$", "", name.split(".")[-1])


def depth(name):
    return len(re.sub(r"\[[^\]]*\]", "", name).split("."))


# names that yosys's autoname derives from a cell port, which move with any change of the logic
GENERATED = re.compile(r"_(LUT4|TRELLIS_FF|TRELLIS_COMB|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD|MULT18X18D)_")


def choose_alias(aliases, src, driver=None):
    """The alias that is the register itself: named in its always_ff block, deepest first, or with
    driver the variable that the frontend named the cell after."""
    if driver:
        named = [alias for alias in aliases if alias[0] == driver]
        if named:
            return named[0], True
    written = [alias for alias in aliases if not GENERATED.search(alias[0])]
    if written:
        aliases = written
    assigned = assigned_names(src)
    named = [alias for alias in aliases if assigned and leaf(alias[0]) in assigned]
    if named:
        return max(named, key=lambda alias: (depth(alias[0]), alias[0])), True
    return max(aliases, key=lambda alias: (depth(alias[0]), alias[0])), False


CLOCKS = ("fe_clk", "sram_clk", "corr_clk", "ctrl_clk")


def clock_of(names, default):
    for name in names:
        for clock in CLOCKS:
            if name == clock or name.endswith("." + clock):
                return clock
    return default


DRIVER = re.compile(r"\$driver\$(.+?)(?:\[(\d+)\])?$")


def module_flops(module, prefix, default_clock, driver_names=False):
    """Flip-flop bits and memories of one module, named from prefix. With driver_names a register
    that reaches other modules through ports keeps the name of the variable it is written to, and
    a word of an unpacked array is named as that word."""
    aliases = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name.startswith("$"):
            continue
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = net.get("offset", 0) + (width - 1 - position if upto else position)
                aliases[bit].append((name, index, position, width))

    # the netlist puts the left word of an unpacked array at the top of one flat net, where the
    # simulator keeps an array, so a net whose words do not sit at their index has them named apart
    reordered = set()
    for cell_name, cell in module["cells"].items():
        driver = DRIVER.match(cell_name) if driver_names and cell["type"] in FLOP_CELLS else None
        net = module["netnames"].get(driver.group(1)) if driver and driver.group(2) is not None else None
        output = cell["connections"].get("Q", [])
        if net and output and output[0] in net["bits"]:
            if net["bits"].index(output[0]) != int(driver.group(2)) * len(output):
                reordered.add(driver.group(1))

    flops = []
    memories = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        src = cell.get("attributes", {}).get("src", "")
        connections = cell["connections"]
        clock_bits = connections.get("CLK") or connections.get("SCLK") or connections.get("WR_CLK") or []
        clock = default_clock
        if clock_bits and isinstance(clock_bits[0], int):
            clock = clock_of([alias[0] for alias in aliases.get(clock_bits[0], [])], default_clock)
        if kind in FLOP_CELLS:
            output = cell["connections"].get("Q", [])
            driver = DRIVER.match(cell_name) if driver_names else None
            for offset, bit in enumerate(output):
                if not isinstance(bit, int):
                    continue
                if not aliases.get(bit):
                    flops.append({"name": prefix + cell_name, "index": 0, "position": 0, "width": 1,
                                  "exact": False, "cell": kind, "clock": clock})
                    continue
                (name, index, position, width), exact = choose_alias(aliases[bit], src,
                                                                     driver and driver.group(1))
                if driver and driver.group(2) is not None and name == driver.group(1) and name in reordered:
                    name = f"{name}[{driver.group(2)}]"
                    index = position = offset
                    width = len(output)
                flops.append({"name": prefix + name, "index": index, "position": position, "width": width,
                              "exact": exact, "cell": kind, "clock": clock})
        elif kind == "$mem_v2":
            parameters = cell["parameters"]
            if int(parameters["WR_PORTS"], 2) == 0:
                continue
            memid = parameters["MEMID"].lstrip("\\")
            memories.append({"name": prefix + memid if not memid.startswith(prefix) else memid,
                             "words": int(parameters["SIZE"], 2), "width": int(parameters["WIDTH"], 2),
                             "offset": int(parameters["OFFSET"], 2), "cell": kind, "clock": clock})
        elif kind in LUT_RAM_CELLS or kind in BLOCK_RAM_CELLS:
            memories.append({"name": prefix + cell_name, "words": 0, "width": 0, "offset": 0, "cell": kind,
                             "clock": clock})
    return flops, memories, aliases


def design_flops(netlist, top, driver_names=False):
    """Every flip-flop bit and memory below top, walking instances of non-primitive modules."""
    modules = netlist["modules"]
    if top not in modules:
        raise NetlistError(f"no module {top} in the netlist")
    flops = []
    memories = []
    pending = [(top, "", None)]
    while pending:
        module_name, prefix, default_clock = pending.pop()
        module = modules[module_name]
        module_flop_list, module_memories, aliases = module_flops(module, prefix, default_clock, driver_names)
        flops += module_flop_list
        memories += module_memories
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                clock_bits = cell["connections"].get("clk", [])
                clock = default_clock
                if clock_bits and isinstance(clock_bits[0], int):
                    clock = clock_of([alias[0] for alias in aliases.get(clock_bits[0], [])], default_clock)
                pending.append((kind, prefix + cell_name + ".", clock))
    return flops, memories


def check(flops, memories, rules):
    """Class of every flip-flop and memory; a name with no rule or two is an error."""
    errors = {}
    counts = collections.Counter()
    classified = []
    for item in flops + memories:
        name = item["name"]
        matches = classify(name, rules)
        if len(matches) != 1:
            found = ", ".join(f"line {rule[2]} {rule[0]}" for rule in matches) or "no pattern"
            errors.setdefault(f"{name}: {found}", 0)
            errors[f"{name}: {found}"] += 1
            continue
        item["class"] = matches[0][1]
        if "index" in item:
            counts[(item["class"], "flip-flops")] += 1
        elif item["words"]:
            counts[(item["class"], "memory bits")] += item["words"] * item["width"]
        else:
            counts[(item["class"], "RAM cells")] += 1
        classified.append(item)
    return classified, counts, errors


COPY_PATTERNS = (
    re.compile(r"(^|\.)copy_([abc])(?=\.|\[|$)"),
    re.compile(r"(^|\.)chain_([abc])(?=\.|\[|$)"),
    re.compile(r"(_copy)\[([012])\]"),
)


def copy_key(name):
    """The name with its copy letter or index replaced, or None for a name of no copy."""
    for pattern in COPY_PATTERNS:
        match = pattern.search(name)
        if match:
            return name[:match.start(2)] + "?" + name[match.end(2):]
    return None


def write_targets(path, classified):
    """Every register bit and memory for the testbench, with the other copies of a triplicated one."""
    groups = collections.defaultdict(list)
    for item in classified:
        key = copy_key(item["name"])
        if key:
            groups[(key, item.get("position", -1))].append(item)
    with open(path, "w") as handle:
        for item in classified:
            key = copy_key(item["name"])
            others = [other for other in groups.get((key, item.get("position", -1)), []) if other is not item]
            copies = " ".join(f"{other['name']}" for other in others)
            if "index" in item:
                handle.write(f"flop {item['class']} {item['clock'] or '-'} {item['name']} {item['position']} "
                             f"{len(others)} {copies}\n")
            elif item["words"]:
                handle.write(f"memory {item['class']} {item['clock'] or '-'} {item['name']} {item['words']} "
                             f"{item['width']} {len(others)} {copies}\n")


def write_public(path, classified, classes):
    """Verilator configuration that opens only the variables of the given classes to VPI."""
    names = sorted({re.sub(r"\[\d+\]", "", item["name"].split(".")[-1]) for item in classified
                    if item["class"] in classes})
    with open(path, "w") as handle:
        handle.write("`verilator_config\n")
        for name in names:
            handle.write(f'public_flat_rw -module "*" -var "{name}"\n')


def write_flips(path, classified, classes):
    """Testbench code that flips a bit of each register and RAM word of the given classes through its
    hierarchical name. datapath_table() fills datapath_targets (name to target), datapath_words (0 for
    a register) and datapath_bits (of a register or of one word), and one block for each target flips
    bit datapath_flip_bit of it, or of its word datapath_flip_word, at datapath_flip_event. A bit counts
    from the least significant bit and a word from the lowest index."""
    variables = {}
    for item in classified:
        if item["class"] in classes and "index" in item:
            variables.setdefault(item["name"], None)
        elif item["class"] in classes and item["words"]:
            variables[item["name"]] = item
    names = sorted(variables)

    def reference(name, word="datapath_flip_word"):
        item = variables[name]
        return f"dut.{name}" if not item else f"dut.{name}[{item['offset']} + {word}]"

    # the tables are filled by plain assignments, because a case over every name compiles slowly
    lines = [f"int datapath_targets [string];", f"int datapath_words [{len(names)}];",
             f"int datapath_bits [{len(names)}];", "int datapath_flip_target = -1;", "int datapath_flip_word = 0;",
             "int datapath_flip_bit = 0;", "event datapath_flip_event;", "",
             "function automatic void datapath_table();", "  if (datapath_targets.size() != 0)", "    return;"]
    for target, name in enumerate(names):
        item = variables[name]
        lines.append(f'  datapath_targets["{name}"] = {target};')
        lines.append(f"  datapath_words[{target}] = {item['words'] if item else 0};")
        lines.append(f"  datapath_bits[{target}] = $bits({reference(name, '0')});")
    lines += ["endfunction", ""]
    for target, name in enumerate(names):
        variable = reference(name)
        lines.append(f"always @(datapath_flip_event) if (datapath_flip_target == {target}) {variable} <= "
                     f"type({variable})'({variable} ^ ($bits({variable}))'(1) << datapath_flip_bit);")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("--classes", default="doc/protection_classes.csv")
    parser.add_argument("--top", default="acq_top")
    parser.add_argument("--list", help="write every classified flip-flop bit and memory to this file")
    parser.add_argument("--targets", help="write the testbench's list of registers and memories to this file")
    parser.add_argument("--public", help="write a Verilator configuration opening these registers to VPI")
    parser.add_argument("--public-classes", default=",".join(CLASSES), help="classes opened by --public")
    parser.add_argument("--flips", help="write testbench functions that flip these classes by hierarchical name")
    parser.add_argument("--flip-classes", default="datapath", help="classes flipped by --flips")
    parser.add_argument("--driver-names", action="store_true",
                        help="name each register after the variable it is written to, words of arrays apart")
    arguments = parser.parse_args()

    try:
        rules = read_classes(arguments.classes)
        with open(arguments.netlist) as handle:
            netlist = json.load(handle)
        flops, memories = design_flops(netlist, arguments.top, arguments.driver_names)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print(f"seu_flops: {error}", file=sys.stderr)
        return 2
    if not flops:
        print("seu_flops: no flip-flops in the netlist", file=sys.stderr)
        return 2

    classified, counts, errors = check(flops, memories, rules)
    for number, (error, bits) in enumerate(sorted(errors.items())):
        if number == 40:
            print(f"unclassified: {len(errors) - 40} more names")
            break
        print(f"unclassified: {error} ({bits} bits)")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for item in classified:
                if "index" in item:
                    handle.write(f"flop {item['class']} {item['name']} {item['index']}\n")
                else:
                    handle.write(f"memory {item['class']} {item['name']} {item['words']} {item['width']}\n")

    if arguments.targets:
        write_targets(arguments.targets, classified)
    if arguments.public:
        write_public(arguments.public, classified, arguments.public_classes.split(","))
    if arguments.flips:
        write_flips(arguments.flips, classified, arguments.flip_classes.split(","))

    for (kind, unit), count in sorted(counts.items()):
        print(f"{kind:12s} {count:8d} {unit}")
    print(f"{len(flops)} flip-flops, {len(memories)} memories, {sum(errors.values())} bits without exactly one class")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
