#!/usr/bin/env python3
# writes the triplication_* inputs of the flow test: a netlist with a control
# block kept as three instances, a voted register, a synchronizer in a copy
# scope fed from one shared register and a reset chain, the same netlist with
# two copies of the voted register merged, its placement inside three regions
# a placement with one copy of the control block outside its region and two
# region files with a region nested in another
import copy
import json
import os

FOLDER = os.path.dirname(os.path.abspath(__file__))


def flip_flop(clock, data, output):
    return {"type": "TRELLIS_FF", "attributes": {}, "parameters": {},
            "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [data], "Q": [output]}}


def net(bits, rtl=True, path=""):
    return {"hide_name": 0, "bits": bits, "attributes": {"hdlname": path.replace(".", " ")} if rtl else {}}


def netlist():
    control = {"attributes": {"keep_hierarchy": "1"},
               "ports": {"clk": {"direction": "input", "bits": [2]}, "d": {"direction": "input", "bits": [3]}},
               "cells": {"state_TRELLIS_FF_Q": flip_flop(2, 3, 4), "state_TRELLIS_FF_Q_1": flip_flop(2, 4, 5)},
               "netnames": {"state": net([4, 5], path="state")}}
    cells, nets = {}, {"clk": net([2], rtl=False), "d": net([3], rtl=False)}
    for letter in "abc":
        cells[f"core.controller.copy_{letter}"] = {"type": "control", "attributes": {}, "parameters": {},
                                                    "port_directions": {"clk": "input", "d": "input"},
                                                    "connections": {"clk": [2], "d": [3]}}

    bit = 10
    for letter in "abc":
        name = f"core.unit.count_register.copy_{letter}"
        cells[f"{name}_TRELLIS_FF_Q"] = flip_flop(2, 3, bit)
        cells[f"{name}_TRELLIS_FF_Q_1"] = flip_flop(2, 3, bit + 1)
        nets[name] = net([bit, bit + 1], path=name)
        bit += 2

    cells["core.unit.pin_sample_TRELLIS_FF_Q"] = flip_flop(2, 3, 20)
    nets["core.unit.pin_sample"] = net([20], path="core.unit.pin_sample")
    for index in range(3):
        scope = f"core.unit.pin_copy[{index}].synchronizer"
        cells[f"{scope}.chain_TRELLIS_FF_Q"] = flip_flop(2, 20, 21 + index)
        nets[f"{scope}.chain"] = net([21 + index], path=scope + ".chain")
        nets[f"{scope}.d"] = net([20], path=scope + ".d")
        nets[f"{scope}.chain_LUT4_D"] = net([21, 22, 23], rtl=False)

    for index, letter in enumerate("abc"):
        name = f"resets.board_reset.chain_{letter}"
        cells[f"{name}_TRELLIS_FF_Q"] = flip_flop(2, 3, 30 + index)
        nets[name] = net([30 + index], path=name)

    top = {"attributes": {"top": "00000000000000000000000000000001"}, "cells": cells, "netnames": nets}
    return {"modules": {"acq_top": top, "control": control,
                        "TRELLIS_FF": {"attributes": {"blackbox": "00000000000000000000000000000001"}}}}


def merged(design):
    # opt_merge keeps one flip-flop of two with equal inputs and joins their outputs
    design = copy.deepcopy(design)
    top = design["modules"]["acq_top"]
    del top["cells"]["core.unit.count_register.copy_b_TRELLIS_FF_Q"]
    del top["cells"]["core.unit.count_register.copy_b_TRELLIS_FF_Q_1"]
    top["netnames"]["core.unit.count_register.copy_b"]["bits"] = [10, 11]
    return design


def placed(design, stray=False):
    top = design["modules"]["acq_top"]
    cells = {}
    for slot, name in enumerate(sorted(name for name, cell in top["cells"].items() if cell["type"] == "TRELLIS_FF")):
        cells[name] = {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": f"X60/Y{10 + slot}/SLICEA.FF0"}}
    for column, letter in zip((10, 30, 50), "abc"):
        for index, inner in enumerate(("state_TRELLIS_FF_Q", "state_TRELLIS_FF_Q_1")):
            x = 55 if stray and letter == "b" and index == 1 else column
            cells[f"core.controller.copy_{letter}.{inner}"] = {
                "type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": f"X{x}/Y{20 + index}/SLICEB.FF1"}}
    return {"modules": {"acq_top": {"cells": cells, "netnames": {}}}}


REGIONS = "name,x0,y0,x1,y1,prefix\n" \
          "control_a,5,15,19,40,core.controller.copy_a.\n" \
          "control_b,25,15,39,40,core.controller.copy_b.\n" \
          "control_c,45,15,59,40,core.controller.copy_c.\n"

design = netlist()
for name, content in (("triplication_netlist.json", design),
                      ("triplication_merged_netlist.json", merged(design)),
                      ("triplication_placed.json", placed(design)),
                      ("triplication_stray_placed.json", placed(design, stray=True))):
    json.dump(content, open(os.path.join(FOLDER, name), "w"), indent=1)
open(os.path.join(FOLDER, "triplication_regions.csv"), "w").write(REGIONS)
open(os.path.join(FOLDER, "triplication_overlap_regions.csv"), "w").write(REGIONS.replace("25,15,39", "15,15,39"))
open(os.path.join(FOLDER, "triplication_no_regions.csv"), "w").write(REGIONS.splitlines()[0] + "\n")

# a region nested in another, whose cells belong to the inner region only
open(os.path.join(FOLDER, "triplication_nested_regions.csv"), "w").write(REGIONS + "core,55,5,65,30,core.\n")
open(os.path.join(FOLDER, "triplication_nested_stray_regions.csv"), "w").write(REGIONS + "core,55,5,65,15,core.\n")
