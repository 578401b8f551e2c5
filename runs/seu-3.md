# Single-upset campaign, run 3 (the whole campaign with the reset copies)

`make seu` on the RTL of commit b3a600b with the testbench of commit f64d9aa, random seed 22,
twelve runs side by side. The run's build folder was lost when its machine was replaced; the
figures below were read from its summary before that.

| Figure | Value |
|---|---|
| runs | 35 |
| register bits flipped | 4,374 of the 9,911 protected bits, those whose three copies are built (the single-copy control block is left out, known issue 2) |
| register flips whose copies agreed again within the correction bound of 256 clocks | 4,374 |
| RAM words flipped (SRAM capture words, FIFO words with SECDED, code RAM, result map) | 61,080 |
| register runs failed | 11 |
| datapath flips | 18 recorded: 17 changed nothing, 1 changed a result map entry |

## Failures and their causes

- ECC counts one more than the testbench counted, in 7 of the 11 failed register runs: the
  comparison took the testbench's count of decodes of flipped words and then read the register,
  and a scrub read of a flipped word came between the two. Same cause as `runs/seu-2.md`; the
  retry of commit f64d9aa narrowed it but still read a count while a read of a flipped word was
  in flight. Fixed in commit d36f94e: the corrected count must lie between the decodes counted
  before and after the register read, and the uncorrectable half must be exact. The full-length
  monitor also stopped counting scrub reads as replay reads in the same commit.
- A different result map and ECC counts in 4 runs: a FIFO word and an SRAM word flipped in the
  same run met in one 36-bit word in flight from SRAM B through the replay FIFO, a double error
  that SECDED detects but cannot correct. A bisection of one plan showed it: the SRAM B flips and
  the replay FIFO flips of the run fail together and pass each alone. This is two upsets, outside
  the single-upset requirement. Fixed in the campaign in commit b494115: FIFO words and SRAM or
  other RAM words are flipped in different runs.
- Datapath flips (recorded, not judged): the one that changed a map entry was in the carrier
  transform's phase, confined to that pass, which confirmation reruns. Flips of the code RAM
  scrubber's corrected or uncorrectable flags and of the replica source's fetch state changed the
  ECC counts by one; both are datapath in `doc/protection.rst`. One datapath bit,
  `replica_source.phase` bit 183, was reported "not found in the simulation": the netlist's name
  for it has no counterpart in the simulator's hierarchy.

## Not run

The whole campaign was started again with the fixes of commits d36f94e and b494115 and was lost
with the machine before it finished, so no whole campaign with those fixes is on record. CI's
sample with the fixes passed on the failing seed of `runs/seu-2.md` (`make seu-sample
SEU_SEED=1349309109`, 2 runs, 36 register flips agreeing within 256 clocks, 360 RAM words) on the
RTL of commit b494115 and on the tree of commit 74eb917.
