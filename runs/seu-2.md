# Single-upset campaign, run 2 (a sample failure in CI and its cause)

## The failure

CI ran `make seu-sample` on commit 08d9dfb with the random seed 1349309109 and failed both runs,
each with one failed check out of 31:

```
seu: flips001 failed: exit 1, 1 checks failed (18 register flips, 18 agreed, 251 s)
seu: flips000 failed: exit 1, 1 checks failed (18 register flips, 18 agreed, 253 s)
tb: FAIL seu: ECC register 0x0040, 168 decodes of flipped words (0xa9, expected 0xa8)   (flips000)
tb: FAIL seu: ECC register 0x0041, 166 decodes of flipped words (0xa7, expected 0xa6)   (flips001)
```

Every register flip of both runs agreed again within one clock, and the report, the result map,
the status and the interrupts equalled the model. Only ECC_SRAM_A (run 0) and ECC_SRAM_B (run 1)
held one correction more than the testbench had counted. `make seu-sample SEU_SEED=1349309109`
repeated both failures here on the same commit.

## Cause

The testbench was built again with a line printed at every correction of each SRAM side and at
every decode of a flipped word that its monitor counts, and both plans were run again. In run 0
the side-A monitor and the hardware each counted 169, matched one to one in time. The last of them
was a scrub read of a flipped word at 28,847,934 ns, after the testbench had taken its counts and
before it read ECC_SRAM_A over SPI, so the register held 169 against a count of 168. Run 1 was the
same on side B. The scrubbers go on reading after the search, so a flipped word that a pass did not
read can be corrected at any time while the counters are read. This is a race in the testbench's
comparison, not a fault of the design.

## Fix

`tb/seu/seu_scenario.svh` takes the decode counts, waits the 20 us of the snapshot link, reads the
register and takes the counts again; it compares the register only when the two counts agree and
otherwise reads it again, at most ten times, and a register that never reads without a decode
meanwhile fails its own check. Commit f64d9aa.

Run after the fix, with `tb/seu/*` and the RTL of commit b3a600b:

- the two failing plans of seed 1349309109, each alone: 35 passed, 0 failed each; the register
  that had failed took a second read in each (`ECC register 0x0040 read with no decode of a flipped
  word meanwhile (2 attempts)` in run 0, 0x0041 in run 1);
- `make seu-sample SEU_SEED=1349309109` on commit b3a600b, whose netlist has 9,911 protected
  register bits (93 more than before, the new reset copies and FIFO flag copies), so the seed
  draws a different plan: golden run passed in 256 s, 2 runs, 0 failed, 36 register flips all
  agreeing again within 256 clocks, 360 RAM words flipped.
