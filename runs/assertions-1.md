# Simulation assertions of the registers formed ahead, each seen failing

Each register that commits 73240c1 to 6b48ea4 and 502c866 form ahead from next values has a simulation assertion that
it equals the logic it replaces. Each assertion was run once on a copy of the tree with its next-value
logic broken, with `make sim-<scenario> BUILD=...` in that copy, and stopped the simulation. The broken
copies are not committed.

| Assertion | Broken input | Scenario | First failure |
|---|---|---|---|
| `async_fifo` read Gray copies (commit d0eab1f) | the Gray value two ahead formed as one ahead | capture_short | `async_fifo.sv:262: Assertion failed in tb_top.dut.core.capture_fifo: read Gray copies differ from the pointer` |
| `replay_merge` drained (73240c1) | drained without the reserved count | search_short | `replay_merge.sv:166: ... merge: drained formed ahead differs` |
| `result_map` port entry (6b48ea4) | the pending entry's current value in place of its next | search_short | `result_map.sv:134: ... results: map entry formed ahead differs` |
| `sram_side` scrub request (3efa913) | the current due flag in place of its next | sram_scrub | `sram_side.sv:268: ... sram.side_a: scrub request formed ahead differs` |
| `sram_subsystem` capture read enable (8c11c1c) | the current capturing flag in place of its next | sram_scrub | `sram_subsystem.sv:201: ... core.sram: capture read enable formed ahead differs` |
| `result_map` port read enable (502c866) | the current serve and clear flags in place of their next | search_short | `result_map.sv:148: ... results: map port enables formed ahead differ` |
| `result_map` port write enable (502c866) | the current store and clear flags in place of their next | search_short | `result_map.sv:148: ... results: map port enables formed ahead differ` |

Two first choices of broken input did not fail and were replaced: the scrub request without the term for
the cycle after an advance, and the read enable with the current slot-busy flags. Both differ from the
correct logic only in cycles that the scenarios never reach (a scrub read due at the moment the walk
advances, and a slot freed in the cycle the fetch returns to its first step), so the assertions cannot
show those two terms; the terms follow the registers they stand for and are kept.
