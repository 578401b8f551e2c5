# Detection campaign, run 1 (superseded)

Command: `detect --count 200 --threads 12 --seed 1 --threshold 0x1aaa --thresholds 0x1800,0x19c3,0x1aaa,0x1b00,0x1c00`.
It took 187 s on 12 threads.

The run reported 192 of 200 satellites detected (96.0 %, Clopper-Pearson 95 % interval 92.3 to 98.3 %), but the
reported code phase had a bias that the datapath cannot explain:

```
reported minus true, 203 passes above threshold within 3 samples and 100 Hz: delay mean -0.134 rms 0.460 samples
```

A sweep of the true delay in steps of 1/8 sample at 40 dB-Hz showed the correlation peak leaning to the earlier
lane only when the band limit was on. The synthesizer wrote the rectangular chip samples by assignment after it had
added the band-limit correction of the preceding edge, so each edge was smoothed on its early side only. The chip
samples are now added, and the self-check compares the synthesized waveform with a direct sum of the band-limited
chips (this comparison fails on the old code with an error of 0.68 and passes with 0.003).

| | Run 1 | Run 2, same seed, fixed synthesizer |
|---|---|---|
| Detected at 0x1AAA | 192 of 200 | 194 of 200 |
| Mean delay error | -0.134 samples | -0.061 samples |
| Mean true-cell loss | 2.40 dB | 2.43 dB |

The figures of this run are not used. The noise-only runs do not use the signal path and are not affected.
