# Detection campaign, run 7: the code phase in 1/16 sample

Command: `make detect` at commit 472c2d7 (`detect --count 200 --threads 12 --seed 4`, 63 s), the whole
campaign of runs 4 and 6 with the same seed. The model has two changes (`doc/datapath.rst`, Replica and
Reported code phase):

- the report keeps the referral from the pass midpoint to 1/16 sample instead of rounding it to whole
  samples;
- the code NCO starts a quarter chip late, so every lane tests delay `B + j - 1/2` at every Doppler, and the
  report takes the half sample off.

## Cause

Run 6 found two reports 1.0 to 1.1 samples off (`runs/detect-6.md`). The reported delay was the cell, on a
grid of one sample, plus the referral rounded to a whole sample. Each rounding adds up to half a sample, so
with the bin's own referral error a report could lie just over a sample from the truth with no noise at
all. Near `f_h = 0` the chip edges sit on sample instants and the sampled chips are centred half a sample
early, which gave the 1.242 samples of `runs/detect-5.md` at `f_h` = 14 Hz. Run 5 tried the quarter chip
alone and lost the half sample to the whole-sample report. With the report in 1/16 sample it can be taken
off.

## Result

```
detected 190 of 200: 95.0 %, 95 % Clopper-Pearson interval [91.0, 97.6] %
true-cell ratio to floor mean: ideal 2.585, mean 1.906 (loss 2.43 dB); mean peak ratio 1.917; 216 passes
  group          count     mean      rms  largest     >1
  f_h <= -100       98    0.030    0.292    0.907      0
  -100 < f_h < 0     2   -0.179    0.180    0.203      0
  0 <= f_h < 100     1    0.180    0.180    0.180      0
  f_h >= 100        89   -0.004    0.318    0.795      0
largest code-phase error 0.907 samples over 190 reports in the right cell's neighbourhood, 0 more than one sample off, 0 reports elsewhere
```

| Campaign | Detected | Reports | Largest error | Over one sample | rms |
|---|---|---|---|---|---|
| 22 dB-Hz, 200 satellites, run 6 (whole-sample report) | 190 | 192 | 1.097 | 2 | 0.41 |
| 22 dB-Hz, 200 satellites, this run | 190 | 190 | 0.907 | 0 | 0.31 |
| 45 dB-Hz, 40 satellites within 600 Hz, run 5 | 39 | 40 | 1.242 | 1 | |
| 45 dB-Hz, 40 satellites within 600 Hz, this model | 40 | 40 | 0.576 | 0 | |

The last row is `detect --count 40 --threads 10 --seed 5 --cn0 45 --doppler-span 600`, the reduced campaign
of run 5 near `f_h = 0`. Its two groups below 100 Hz have mean errors -0.003 and 0.144 sample (run 5 had
+0.09 and +0.83).

| Case (22 dB-Hz) | Satellites | Detected | 95 % interval | Loss of the true cell |
|---|---|---|---|---|
| truth 0.0 to 0.1 sample from a lane | 41 | 100.0 % | 91.4 to 100 % | 2.13 dB |
| truth 0.3 to 0.4 sample from a lane | 53 | 94.3 % | 84.3 to 98.8 % | 2.50 dB |
| truth 0.4 to 0.5 sample from a lane | 32 | 90.6 % | 75.0 to 98.0 % | 3.02 dB |
| 0.3 to 0.4 bin from a bin centre | 40 | 92.5 % | 79.6 to 98.4 % | 2.57 dB |
| all | 200 | 95.0 % | 91.0 to 97.6 % | 2.43 dB |

Every detected satellite is reported within 0.91 sample, and the largest error is that of a pass whose
truth lies between lanes, where noise can take the peak to the far lane. Detection is 95.0 %, as in runs 4
and 6, but not on the same satellites. The half-sample shift of the replica changes each satellite's offset
from its lanes. Seven satellites that run 6 detected now peak below threshold (peak ratios 1.51 to 1.65
against 1.668), and seven others are now detected, among them cases 6 and 12, which run 6 reported 1.097
and 1.038 samples off. The comparison is from `--cases` listings of both models with seed 4. The four reduced groups near `f_h = 0` hold five satellites in all, too few to
bound the error there on their own. The false-alarm bound of the same model is in `runs/false-alarm-5.md`.
