#!/usr/bin/env python3
# writes crossing_triplicated_routed.json, crossing_crossed_copies_routed.json and
# crossing_triplicated_report.json: a handshake link in three copies, each request
# synchronized by its own copy on clk_b and the received data loaded from the vote of
# the payload copies; in the crossed case copy 1's synchronizer takes copy 2's request
import json
import os


def flop(clock, output, attributes=None, data_port=None, data_bit=None):
    directions = {"CLK": "input", "Q": "output"}
    connections = {"CLK": [clock], "Q": [output]}
    if data_port:
        directions[data_port] = "input"
        connections[data_port] = [data_bit]
    return {"type": "TRELLIS_FF", "attributes": attributes or {}, "parameters": {},
            "port_directions": directions, "connections": connections}


def vote(output, inputs):
    return {"type": "TRELLIS_COMB", "attributes": {}, "parameters": {"MODE": "LOGIC"},
            "port_directions": {"F": "output", "A": "input", "B": "input", "C": "input"},
            "connections": {"F": [output], "A": [inputs[0]], "B": [inputs[1]], "C": [inputs[2]]}}


def routed(crossed):
    cells = {}
    for copy in range(3):
        source = 12 if crossed and copy == 1 else 10 + copy
        cells[f"link.source_copy[{copy}].request_TRELLIS_FF_Q"] = flop(2, 10 + copy)
        cells[f"link.source_copy[{copy}].payload_TRELLIS_FF_Q"] = flop(2, 13 + copy)
        cells[f"link.destination_copy[{copy}].request_sync.chain_TRELLIS_FF_Q"] = flop(
            3, 16 + copy, {"cdc": "sync"}, "M", source)
        cells[f"link.destination_copy[{copy}].received_TRELLIS_FF_Q"] = flop(3, 19 + copy, {"cdc": "held"}, "DI", 25)
    cells["link.src_payload_LUT4_Z"] = vote(22, [13, 14, 15])
    cells["link.dst_data_LUT4_Z"] = vote(23, [19, 20, 21])
    cells["link.dst_requested_LUT4_Z"] = vote(24, [16, 17, 18])
    cells["link.dst_received_next_LUT4_Z"] = vote(25, [22, 23, 24])

    nets = {"clk_a": {"bits": [2], "attributes": {}}, "clk_b": {"bits": [3], "attributes": {}}}
    groups = (("link.source_copy[{}].request", 10), ("link.source_copy[{}].payload", 13),
              ("link.destination_copy[{}].request_sync.chain", 16), ("link.destination_copy[{}].received", 19))
    for name, first in groups:
        for copy in range(3):
            nets[name.format(copy)] = {"bits": [first + copy], "attributes": {}}
    for bit, name in enumerate(("src_payload", "dst_data", "dst_requested", "dst_received_next"), 22):
        nets[f"link.{name}"] = {"bits": [bit], "attributes": {}}
    return {"modules": {"top": {"cells": cells, "netnames": nets}}}


timings = []
for copy in range(3):
    timings.append({"net": f"link.source_copy[{copy}].request", "driver": f"link.source_copy[{copy}].request_TRELLIS_FF_Q",
                    "port": "Q", "event": "posedge clk_a",
                    "endpoints": [{"cell": f"link.destination_copy[{copy}].request_sync.chain_TRELLIS_FF_Q",
                                   "port": "M", "event": "posedge clk_b", "delay": [0.7 + 0.1 * copy, 0.9 + 0.1 * copy]}]})
timings.append({"net": "link.dst_received_next", "driver": "link.dst_received_next_LUT4_Z", "port": "F",
                "event": "posedge clk_b",
                "endpoints": [{"cell": f"link.destination_copy[{copy}].received_TRELLIS_FF_Q", "port": "DI",
                               "event": "posedge clk_b", "delay": [1.6 + 0.2 * copy, 2.1 + 0.2 * copy]}
                              for copy in range(3)]})
report = {"fmax": {"clk_a": {"achieved": 300.0, "constraint": 100.0},
                   "clk_b": {"achieved": 300.0, "constraint": 50.0}},
          "detailed_net_timings": timings}

here = os.path.dirname(os.path.abspath(__file__))
for name, data in (("crossing_triplicated_routed.json", routed(False)),
                   ("crossing_crossed_copies_routed.json", routed(True)),
                   ("crossing_triplicated_report.json", report)):
    with open(os.path.join(here, name), "w") as handle:
        json.dump(data, handle, indent=1)
