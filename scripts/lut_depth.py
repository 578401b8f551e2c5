#!/usr/bin/env python3
"""List register and RAM inputs of a synth_ecp5 netlist by the LUT levels in front of them."""
import argparse
import json
import re
import sys
from collections import Counter

LEVELS = {'LUT4': 1.0, 'CCU2C': 1.0, 'TRELLIS_DPR16X4': 1.0, 'PFUMX': 0.3, 'L6MUX21': 0.3}
CLOCK_PORTS = ('CLK', 'CLKA', 'CLKB', 'CLKW', 'CLKR', 'WCK')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--top', default='acq_top')
    parser.add_argument('--minimum', type=float, default=5)
    parser.add_argument('--clock', help='only endpoints clocked by this net')
    args = parser.parse_args()

    module = json.load(open(args.netlist))['modules'][args.top]
    cells = module['cells']

    # shortest public name of each net bit
    names = {}
    for name, net in module['netnames'].items():
        for bit in net['bits']:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    driver = {}
    for cell_name, cell in cells.items():
        for port, direction in cell['port_directions'].items():
            if direction == 'output':
                for bit in cell['connections'][port]:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port)

    depth = {}

    def arrival(bit):
        if not isinstance(bit, int) or bit not in driver:
            return 0.0
        if bit in depth:
            return depth[bit]
        depth[bit] = 0.0
        cell_name, out_port = driver[bit]
        cell = cells[cell_name]
        kind = cell['type']
        if kind not in LEVELS:
            return 0.0
        worst = 0.0
        for port, direction in cell['port_directions'].items():
            if direction != 'input':
                continue
            if kind == 'TRELLIS_DPR16X4' and port.startswith(('DI', 'WAD', 'WRE', 'WCK')):
                continue
            step = LEVELS[kind]
            if kind == 'CCU2C' and port == 'CIN':
                step = 0.1 if out_port == 'COUT' else 0.3
            for source in cell['connections'][port]:
                worst = max(worst, arrival(source) + step)
        depth[bit] = worst
        return worst

    sys.setrecursionlimit(200000)
    endpoints = Counter()
    for cell_name, cell in cells.items():
        if cell['type'] in LEVELS:
            continue
        clock = next((names.get(cell['connections'][p][0], '?') for p in CLOCK_PORTS
                      if p in cell['connections']), '?')
        if args.clock and clock != args.clock:
            continue
        levels = max((arrival(bit) for port, direction in cell['port_directions'].items()
                      if direction == 'input' and port not in CLOCK_PORTS
                      for bit in cell['connections'][port]), default=0.0)
        if levels >= args.minimum:
            # one line per register, its copies and bits counted together
            register = re.sub(r'\.copy_[abc]_TRELLIS.*|_TRELLIS_FF.*|\$.*', '', cell_name)
            register = re.sub(r'\[\d+\]', '[]', register)
            endpoints[(clock, register, round(levels, 1))] += 1

    for (clock, register, levels), count in sorted(endpoints.items(), key=lambda e: (e[0][0], -e[0][2], e[0][1])):
        print(f'{clock:10s} {levels:4.1f} {count:5d}  {register}')


if __name__ == '__main__':
    main()
