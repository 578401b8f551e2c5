# Place and route, run 18 (new copies with the timing-driven rip-up, stopped)

Netlist: `make synth` of commit 3092779, which adds to run 17's netlist the FIFO's delayed clear
(commit 1bb740b), the second stage of reset copies (commit 74525aa) and the three copies of the
SRAM subsystem's, result map's, pass entry's and code RAM counters' single registers (branch merged in
3092779). `make pnr-release BUILD=... PNR_THREADS=2 RELEASE_JOBS=4` with the rip-up of run 17
(`--router router2 --tmg-ripup`).

| Seed | Wire length after placement | corr_clk estimate (75) | sram_clk estimate (120) | Router at stop |
|---|---|---|---|---|
| 3 (committed) | 299,099 | 74.84 | 79.10 | iteration 605, overuse 0, 443 arcs failing slack |
| 1 | 305,329 | 68.35 | 76.08 | iteration 598, overuse 0, 187 arcs failing slack |
| 2 | 298,612 | 80.95 | 75.30 | iteration 562, overuse 0, 327 arcs failing slack |
| 4 | 305,750 | 82.75 | 77.95 | iteration 489, overuse 0, 251 arcs failing slack |

The sram_clk estimates after placement fell from 85.46 to 87.04 MHz (runs 16 and 17) to 75.30 to 79.10
MHz, and no route ended, so all four were stopped by hand after about 25 minutes of routing. The
whole-device routes of the same copies without the rip-up and without the reset stage
(`runs/ooc-4.md`, plain router2) reached sram_clk 83.35 to 88.50 MHz, with the worst path from side B's
request logic into the copies of `issue_bw_n`, which the placer put beside the pins 55 to 75 columns
away.

## Fix

The address, chip enable, write enable and byte write issue registers went back to single copies in the
class `io_register` (commit a0673cf), and the rip-up left the default flow (commit bef8e80), because far
from timing it never ends and leaves nothing to report.
