# Simulation assertions of commit 54e645f, each seen failing

Commit 54e645f adds two assertions. Each was run once on a copy of the tree with one line broken, with
`make sim-<scenario> BUILD=...` in that copy, and stopped the simulation. The broken copies are not
committed.

| Assertion | Broken input | Scenario | First failure |
|---|---|---|---|
| `snapshot_link` registered increments | a send allowed in the clock after a send (`!send_voted` left out of `send_next`) | ecc | `snapshot_link.sv:72: Assertion failed in tb_top.dut.core.sram_status_link: snapshot increments formed ahead differ` at 10,649.674 us, after the first counted correction |
| `sram_subsystem` replay FIFO reset length | the FIFO write side's held level set only for one clock at a time (`wr_held_next = rd_request_wr && !wr_held`) | resets | `sram_subsystem.sv:262: Assertion failed in tb_top.dut.core.sram: replay fifo write side in reset for fewer than 3 cycles` at 2.065 us |

With the lines restored, `make sim` passes 23/23 (1,432 checks) and `make fifo-test` passes. Run 25
(`runs/pnr-25.md`) routed this RTL at a lower sram_clk, and commit 5946091 reverts it with both assertions.
