# Detection campaign, run 5: code-phase error by the sign of f_h

The campaign tool now reports, for the pass that each satellite's search would confirm first, the reported
minus the true delay when that pass lies within 3 samples and 37.5 Hz of the truth. The errors are split by
the hypothesis centre `f_h` into four groups (at or below -100 Hz, -100 to 0 Hz, 0 to 100 Hz, from 100 Hz),
with a histogram in quarter samples. A new option `--doppler-span` narrows the host Doppler, so that `f_h`
falls near 0 more often. All runs are reduced, on one thread, with the model of commit 62d84e5. The full
200-satellite campaign (`make detect`) was not run.

## 22 dB-Hz, the first 60 satellites of run 4

Command: `detect --count 60 --threads 1 --seed 4` (439 s).

```
detected 57 of 60: 95.0 %, 95 % Clopper-Pearson interval [86.1, 99.0] %
reported minus true, 59 passes above threshold within 3 samples and 100 Hz: delay mean -0.022 rms 0.493 samples
  group          count     mean      rms  largest     >1   histogram from -1.5 to +1.5 in steps of 0.25
  f_h <= -100       28    0.045    0.556    1.097      2     0   0   3   4   2   3   5   6   1   2   2   0
  f_h >= 100        31   -0.083    0.427    0.917      0     0   0   1   5   5   6   8   3   3   0   0   0
largest code-phase error 1.097 samples over 59 reports in the right cell's neighbourhood, 2 more than one sample off
```

No hypothesis centre of these satellites lies within 100 Hz of 0. The mean error is 0.05 and -0.08 sample
for the two signs, so there is no offset of 0.43 sample by the sign of the hypothesis at these frequencies.
Two reports lie 1.0 to 1.1 samples off and count as misses.

## 45 dB-Hz, host Doppler within 600 Hz

Command: `detect --count 40 --threads 1 --seed 5 --cn0 45 --doppler-span 600` (301 s).

| Model | Detected | Mean error (f_h <= -100, -100 to 0, 0 to 100, from 100) | Largest | Over 1 sample |
|---|---|---|---|---|
| the design | 39 of 40 | -0.09, +0.09, +0.83, +0.10 | 1.242 | 1 |
| start phase raised by 2^30 (a quarter chip) | 35 of 40 | +0.44, +0.59, +0.83, +0.52 | 1.377 | 5 |

The second row was an experiment on a copy of the model with `2^30` added to the start phase of the fast
pass, and it was not committed. It puts the chip edges between samples at `f_h = 0` and moves every lane by
half a sample, which shows as a mean error of about +0.5 in every group. The satellite reported 1.242
samples off has `f_h` = 14 Hz, which moves the chip edges by a third of a sample over the pass, so its
replica chips sit about half a sample early throughout, and that adds to the lane rounding and the bin's
referral error. It is counted as a miss, so no detected satellite is
reported more than one sample off, but the requirement of a code phase exact to one sample is not met near
`f_h = 0`. The two groups near 0 hold only two satellites each.
