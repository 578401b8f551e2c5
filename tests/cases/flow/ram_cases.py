#!/usr/bin/env python3
# writes crossing_wide_ram_routed.json, crossing_narrow_ram_routed.json and
# crossing_ram_report.json: a block RAM written on clk_a whose port A output
# feeds a clk_b register, in the 36-bit mode (read on CLKB) and in the 18-bit
# mode (port A read on CLKA)
import json
import os


def routed(width):
    cells = {
        "ram": {"type": "DP16KD", "attributes": {},
                "parameters": {"DATA_WIDTH_A": format(width, "032b"), "DATA_WIDTH_B": format(width, "032b")},
                "port_directions": {"CLKA": "input", "CLKB": "input", "DOA0": "output"},
                "connections": {"CLKA": [2], "CLKB": [3], "DOA0": [10]}},
        "word_reg": {"type": "TRELLIS_FF", "attributes": {}, "parameters": {},
                     "port_directions": {"CLK": "input", "Q": "output", "M": "input"},
                     "connections": {"CLK": [3], "Q": [11], "M": [10]}},
    }
    nets = {"clk_a": {"bits": [2], "attributes": {}}, "clk_b": {"bits": [3], "attributes": {}},
            "read_word": {"bits": [10], "attributes": {}}, "word": {"bits": [11], "attributes": {}}}
    return {"modules": {"top": {"cells": cells, "netnames": nets}}}


report = {"fmax": {"clk_a": {"achieved": 300.0, "constraint": 100.0},
                   "clk_b": {"achieved": 300.0, "constraint": 50.0}},
          "detailed_net_timings": [{"net": "read_word", "driver": "ram", "port": "DOA0", "event": "posedge clk_b",
                                    "endpoints": [{"cell": "word_reg", "port": "M", "event": "posedge clk_b",
                                                   "delay": [0.8, 1.0]}]}]}

folder = os.path.dirname(os.path.abspath(__file__))
for name, content in (("crossing_wide_ram_routed.json", routed(36)),
                      ("crossing_narrow_ram_routed.json", routed(18)),
                      ("crossing_ram_report.json", report)):
    json.dump(content, open(os.path.join(folder, name), "w"), indent=1)
