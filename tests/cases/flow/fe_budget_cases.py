#!/usr/bin/env python3
# writes the run folders fe_falling, fe_rising, fe_fabric, fe_no_arrival and fe_hook_error for
# check_fe_budget.py: six front-end input registers in I/O cells, each feeding one fabric register
# of fe_clk, with the routed figures of a small design placed at the project's pins
import json
import os

PINS = ["fe_i[0]", "fe_i[1]", "fe_i[2]", "fe_q[0]", "fe_q[1]", "fe_q[2]"]
CLOCK = "$glbnet$fe_clk$TRELLIS_IO_IN"


def run(clock_select="INV", fabric_pin=None, arrivals=True):
    cells, nets, registers, timings = {}, {CLOCK: {"bits": [2], "attributes": {}}}, [], []
    for index, pin in enumerate(PINS):
        register, fabric = f"{pin}$tr_io$IOL", f"taps_TRELLIS_FF_Q_{index}"
        sample, tap = 10 + 2 * index, 11 + 2 * index
        nets[f"captured[{index}]"] = {"bits": [sample], "attributes": {}}
        nets[f"taps[{index}]"] = {"bits": [tap], "attributes": {}}
        cells[register] = {"type": "SIOLOGIC", "attributes": {}, "parameters": {"CLKIMUX": clock_select},
                           "port_directions": {"CLK": "input", "INFF": "output"},
                           "connections": {"CLK": [2], "INFF": [sample]}}
        cells[fabric] = {"type": "TRELLIS_FF", "attributes": {}, "parameters": {},
                         "port_directions": {"CLK": "input", "M": "input", "Q": "output"},
                         "connections": {"CLK": [2], "M": [sample], "Q": [tap]}}
        row = {"pin": pin, "cell": register, "type": "SIOLOGIC", "bel": f"X{4 + index}/Y0/SIOLOGICA",
               "port": "PADDI", "data_route_ns": [0.05, 0.05], "clock_net": CLOCK,
               "clock_route_ns": [0.35, 0.35], "clock_pips": 7, "clock_route_complete": False,
               "clock_buffers": ["DCCA"], "output_net": f"captured[{index}]",
               "parameters": {"CLKIMUX": clock_select, "FF.INREGMODE": "FF", "MODE": "IREG_OREG"}}
        if pin == fabric_pin:
            row.update(type="TRELLIS_FF", cell=f"{pin}_TRELLIS_FF_Q", parameters={"CLKMUX": "INV"})
        registers.append(row)
        if arrivals or index:
            timings.append({"net": f"captured[{index}]", "driver": register, "port": "INFF",
                            "event": f"posedge {CLOCK}",
                            "endpoints": [{"cell": fabric, "port": "M", "event": f"posedge {CLOCK}",
                                           "delay": [1.3, 1.3 + 0.05 * index]}]})
    return ({"modules": {"top": {"cells": cells, "netnames": nets}}},
            {"fmax": {CLOCK: {"achieved": 300.0, "constraint": 40.92}}, "detailed_net_timings": timings},
            {"clock_port": "fe_clk", "registers": registers, "missing": []})


folder = os.path.dirname(os.path.abspath(__file__))
cases = {"fe_falling": run(), "fe_rising": run(clock_select="CLK"), "fe_fabric": run(fabric_pin="fe_q[1]"),
         "fe_no_arrival": run(arrivals=False)}
routed, report, _ = run()
cases["fe_hook_error"] = (routed, report, {"error": "Traceback (most recent call last):\nKeyError: 'CLK'\n"})
for case, contents in cases.items():
    os.makedirs(os.path.join(folder, case), exist_ok=True)
    for name, content in zip(("routed.json", "report.json", "fe_routes.json"), contents):
        with open(os.path.join(folder, case, name), "w") as handle:
            json.dump(content, handle, indent=1)
