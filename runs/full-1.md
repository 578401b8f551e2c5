# Full-length runs, run 1

The runs are the targets of `make full-length` (`tb_full` with the design's pass time limit of 110 ms),
Verilator 5.046, one process a run on a shared machine. `full_passes` ran within `make -j2 full-length` with
the binary of commit 9e11ab6, whose `full_capture` was stopped at once because its monitor counted one write
before the PPS edge and printed a capture of 1 word. `full_capture` and `full_worst` were then started as
`make full-run-full_capture` and `make full-run-full_worst` with the binary of commit bb699b4, which counts
writes from the PPS edge. Each run compares its search with the model at full size (4,194,304 words,
K = 142).

## Passes

`full_passes` preloads the model's capture after a short capture of 3,000 words and searches windows 0 and
1 of hypothesis 2 (`PRED_DELAY` 10354, block 0 at samples 100 and 344). `full_worst` searches windows 0 and
1 of hypothesis 2 with `PRED_DELAY` 30466 and `PRED_NH_INDEX` 1, so that block 0 starts at samples 204,352
and 204,596, the latest that the pass parameters allow. In both runs one window holds the 40 dB-Hz
satellite (at delay 200.25 and, one code period later, 20,660.25 with secondary index 1), so a
confirmation run follows the two passes.

```
full: [99.616 ms, 474 s wall] pass 1: 4194304 reads at the pins, 7340032 correlator steps over 7340032 clocks (97.8671 ms), 300.000 Msps at the correlator, 300.000 Msps at the pins, result 0.0 us after the last step, 464.1 s wall
full: [99.616 ms, 474 s wall] overhead from the last step of pass 1 to the start of pass 2: 2.6 us
full: [295.358 ms, 1719 s wall] search done interrupt 2.9 us after the last step of pass 3
full: [295.358 ms, 1719 s wall] search from its map clear to the interrupt: 293.752 ms for 3 passes
full: [295.358 ms, 1719 s wall] simulated 295.358 ms in 1719 s wall, 0.172 ms per wall second
tb: 41 passed, 0 failed
```

| Figure | full_passes | full_worst | Specification |
|---|---|---|---|
| search command to the first pass (map clear to first read) | 138.7 us | 138.7 us | |
| steps a pass, clocks from first to last | 7,340,032, 7,340,032 | 7,340,032, 7,340,032 | 7,340,032 |
| pass time | 97.8671 ms | 97.8671 ms | 97.87 ms |
| replay rate at the correlator and at the SRAM pins | 300.000 Msps | 300.000 Msps | 300 Msps |
| result after the last step | under 0.05 us | under 0.05 us | |
| last step to the next pass's first read | 2.6, 2.6 us | 2.6, 2.8 us | at most 1 ms |
| last step of the last run to the interrupt | 2.9 us | 2.9 us | |
| search of three passes, map clear to interrupt | 293.752 ms | 293.752 ms | |
| checks | 41 passed, 0 failed | 38 passed, 0 failed | |
| wall time, simulation speed | 1,719 s, 0.172 ms/s | 2,000 s, 0.148 ms/s | |

Every pass replays the whole capture, and the last block ends at least 25,583 clocks before the replay does
(block 0 at 204,596), so the transforms have drained and the peak search has finished when the last step
is taken. The correlator reports the pass as soon as its stream ends, and the next pass starts 2.6 to 2.8 us
later. In that time the report crosses to ctrl_clk, and the sequencer tests the threshold, computes the next
pass's parameters and sends the pass and replay commands. The overhead is therefore about 1/380 of the budget of 1 ms, and it does not depend on where
block 0 starts. Both reported delays and frequencies, every map entry and the ECC counts equal the model's.

The monitor counted 4,194,303 reads for the third pass of each run. SRAM B's first read of a pass can come
before SRAM A's read of address 0, and that read was counted in the pass before, or in none for the first
pass. A pass now starts with the first read of address 0 on either SRAM, and the monitor checks that a
pass reads 4,194,304 words. This was changed after the runs and has not had a full-length run.

## The 35 s from these figures

With 0.139 ms to the first pass, 353 runs of 97.8671 ms and 2.6 us each, and 2.9 us to the interrupt, a
search with all 17 confirmation runs takes 34.55 s, and with one confirmation run 32.98 s. With the capture
counted, the search with one confirmation run takes 34.42 s.

The sequencer bounds confirmation by a count (`CONFIRM_RUNS`, 17) and keeps at most nine candidates. The
confirm_limit scenario (one block a pass, ten passes above threshold, every confirmation run upset) passes
its 25 checks: the nine best candidates are tried in 17 runs, `RESULT_STATUS` reads 0x90d (nine tried, run
limit, upset, valid), `SEARCH_PROGRESS` reads 27 and map entry 353 stays empty. Without the limit the ninth
candidate would have been confirmed by its third run. Run with the wrong expectation of 16 runs
(`+set=confirm_runs=16`), it fails 11 of 26 checks, the engine confirming the ninth candidate with its clean
17th run.

## Capture

`full_capture` captures 4,194,304 words from a PPS edge and compares every SRAM word with the model, then
searches window 1 of hypothesis 2 (no satellite).

```
full: [1435.448 ms, 7382 s wall] capture: 4194304 words written, PPS edge at 446.053 us, first write 0.574 us after it, last write 1.435002 s after it (58720266 fe_clk cycles), 2.9229 Mword/s
tb: pass capture ends 0.254 us after 1.4350014 s from the PPS edge
tb: pass capture write rate 2.9229 Mword/s is 20.46 / 7
tb: pass full capture: CAPTURE_COUNT (0x400000, expected 0x400000)
tb: pass full capture: stored words differing from the model (0x0, expected 0x0)
```

The capture took 1,435.0 ms of simulated time in 7,382 s of wall time (0.194 ms a second, 0.13 to 0.27 ms
over 50 ms intervals), and all 11 checks up to the search passed. The last word reached the SRAM pins 10
fe_clk cycles after the 58,720,256 that the capture lasts. The run was stopped in its pass, at the time
limit of this work, so that pass and the run's closing line are missing; the passes of the other two runs
cover it.

## Checks seen to fail

The monitor was run on short scenarios with `tb_full`, the first row at commit ce15625 and the others at
commit e03d2fe, which adds the two plusargs:

| Run | Result |
|---|---|
| search_short | each pass fails on 58,520 reads, 102,410 steps and 0 Msps over the rate window, as a short pass should |
| search_short, `+capture_check_words=58520 +overhead_budget_us=50` | the capture passes (last write 0.229 us after 20.0215 ms, 2.9229 Mword/s), each pass fails its 50 us budget at 85.5 to 89.0 us |
| drift, `+set=drift_ppm=3000,drift_period_us=100000 +capture_check_words=58520` | the capture fails (28.7 us late, 2.9187 Mword/s) |

With two blocks a pass in a short capture the result comes 83 us after the last step, because the last block
ends only 24 to 85 clocks before the replay does and the transforms drain after it.
