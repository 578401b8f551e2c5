# CAPTURE_COUNT after an sram_clk reset, run 1

Scenario `sram_reset_count` (`make sim-sram_reset_count`): six captures of 150 words, each ended by a
`DOMAIN_RESET` = 2 frame placed 57 ns later than in the trial before, so that the reset meets every
phase of a capture write's grant. Each trial compares `CAPTURE_COUNT` with the writes seen at the
SRAM models.

| RTL | Trials counted | Time from the reset frame's rising cs_n edge | Outcome |
|---|---|---|---|
| commit 7a36f97 | 4 of 6 (trials 3 and 4 one word short) | 82.2 us (`SETTLE_TIME`) | fails |
| commit 36ea92e (counts kept, reset tag) | 6 of 6 | interrupt 0.920 to 0.938 us | passes |
| commit 557225a (run 39) | 6 of 6 | done 0.881 to 0.898 us, interrupt 0.921 to 0.938 us | passes |

```
tb: FAIL reset count trial 3: CAPTURE_COUNT against the 49 writes seen at the SRAMs (0x30, expected 0x31)
tb: FAIL reset count trial 4: CAPTURE_COUNT against the 49 writes seen at the SRAMs (0x30, expected 0x31)
```

## Cause and fix

The word counts and the grant registers that step them took the domain reset, the tag echo is 0 in
reset, and the SRAM status link sent nothing in reset, so the control block ended the capture after
`SETTLE_TIME` with the count of the last snapshot before the reset. The counts now keep their values
through the reset, the link sends in it with a reset tag once the last grant has been counted, and the
control block ends the capture on that snapshot (`doc/clocks_resets.rst`).

The first form of the fix, with the counts on the counter reset (commit 0e38e58), failed one check of
`reset_release` in `make sim`:

```
tb: FAIL lock loss at 20.7283 us: CAPTURE_COUNT (0x12c, expected 0x0)
```

A capture command dropped in the last cycle of a lock-loss reset was followed by a stop, whose answer
now carried the previous capture's count, because the counts outlive the reset. Commit 36ea92e keeps
the count at 0 for a capture command that was never delivered, and the twenty-three scenarios then
passed. The placement of that form is run 38 (`runs/pnr-38.md`).

Not checked: other capture lengths and PPS offsets, a reset on a stopped sram_clk, and the netlist
simulation, which cannot date the grants by hierarchical name.
