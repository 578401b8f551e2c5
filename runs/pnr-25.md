# Place and route, run 25 (registered replay FIFO in-reset levels and snapshot increments)

Netlist: `make synth` of commit 54e645f, run 24's RTL with two changes aimed at run 24's worst sram_clk
paths. The replay FIFOs' in-reset levels were registered where they enter the SRAM logic, so that a
FIFO reset halts the pass a cycle later, and the status links sent increments registered a clock before
the send, with the totals they came from registered beside them. `make pnr-release
BUILD=... PNR_THREADS=2 RELEASE_JOBS=4`, `--placer static`, plain router2.

| Seed | Wire length after placement | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 24 |
|---|---|---|---|---|---|---|
| 3 (committed) | 331,320 | 79.96 | 71.73 | 92.45 | 87.27, fails | 82.20, 100.72 |
| 1 | 326,358 | 78.41 | 72.91 | 77.62 | 83.62, fails | 71.47, 100.22 |
| 2 | 343,847 | 70.02, fails | 64.61 | 86.42 | 82.92, fails | 77.93, 92.70 |
| 4 | 353,906 | not routed | | | | 74.50, 103.28 |

The last column gives run 24's corr_clk and sram_clk. Seed 4 did not route: router2's overuse fell to
200 wires by iteration 48, then grew to 3,641 by iteration 172, when the 3,600 s limit stopped it. Hold
is met and the crossing and triplication checks pass on the three routed seeds.

## Outcome

sram_clk fell on every routed seed, by 13 to 17 MHz. The paths that the change aimed at are gone, and
longer ones through the same units took their place:

```
seed 3: sram_reset_copies (32, 30) -> sram_status_link send select (31, 84) ->
        snapshot_copy[0].sent (30, 92)               11.46 ns, 9.54 ns routing, 2 LUTs
seed 2: capture_fifo.read_copy[1].held (38, 91) -> capture empty -> rd_pop (36, 72) ->
        capture_fifo.read_copy[1].empty (34, 87)     12.06 ns, 10.19 ns routing, 5 LUTs
```

The status link's sent counts now sit next to the registered totals at the bottom of the device, 60 rows
from the link's send strobe and the reset vote that gates it, and the capture FIFO's read side is split
between the pop logic and the flag registers. As in run 24, the SRAM logic spans the device's height
between the SRAM sides at the top left and the FIFO block RAMs at the bottom, and each local fix moves
the worst path to another net that crosses that span.

Commit 5946091 reverts the change, so the design stays at run 24's RTL. The two simulation assertions
that came with it failed as intended on broken copies (`runs/assertions-2.md`) and were reverted too.
