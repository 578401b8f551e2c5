# Detection campaign, run 3

Command: `detect --count 200 --threads 12 --seed 2 --threshold 0x1ab0 --thresholds 0x19c3,0x1aa5,0x1aaa,0x1ab0,0x1b00`.
It took 151 s on 12 threads (22 min of processor time).

A second set of 200 satellites was run at THRESHOLD 0x1AB0, where the false-alarm bound is 8.6e-4 a search.

```
detected 189 of 200: 94.5 %, 95 % Clopper-Pearson interval [90.4, 97.2] %
true-cell ratio to floor mean: ideal 2.585, mean 1.898 (loss 2.47 dB); mean peak ratio 1.916; 210 passes
reported minus true, 194 passes above threshold within 3 samples and 100 Hz: delay mean 0.007 rms 0.406 samples,
frequency mean -0.26 rms 9.58 Hz
```

| Case | Satellites | Detected | Loss of the true cell |
|---|---|---|---|
| truth 0.0 to 0.1 sample from a lane | 45 | 97.8 % | 2.16 dB |
| truth 0.4 to 0.5 sample from a lane | 42 | 85.7 % | 3.02 dB |
| within 0.1 bin of a bin centre | 34 | 94.1 % | 2.19 dB |
| 0.4 to 0.5 bin from a bin centre | 39 | 92.3 % | 2.42 dB |
| 0 to 100 Hz from the hypothesis centre | 36 | 97.2 % | 2.26 dB |
| 400 to 500 Hz from the hypothesis centre | 41 | 87.8 % | 2.69 dB |
| all | 200 | 94.5 % | 2.47 dB |

Of the 11 misses, eight were below threshold and three peaked one lane beyond the one-sample window (errors of 1.03
to 1.48 samples). Run 2 detected 194 at 0x1AAA and 192 at 0x1B00, so the two runs together give 381 to 383 of
400 at 0x1AB0 (95.3 to 95.8 %). The full search detects at least this rate less the false-alarm bound of 8.6e-4,
because the other 335 passes can only take the report from the true pass by a noise cell above threshold. Code
phases within 0.1 sample of the midpoint between lanes and the outermost 100 Hz of each hypothesis fall below
90 %, which the budget expects, since only the average over random cases is specified.
