# Detection campaign, run 2

Command: `detect --count 200 --threads 12 --seed 1 --threshold 0x1aaa --thresholds 0x1800,0x19c3,0x1aaa,0x1b00,0x1c00`.
It took 200 s on 12 threads (22 min of processor time).

Each satellite is synthesized at 22 dB-Hz with its own G2 state (any non-zero 13-bit state), host Doppler, true
Doppler within 2 kHz of it, predicted delay, true delay within half a code period of the prediction, secondary
index, carrier phase, data bits and noise. Only the passes that hold the truth at the pass midpoint are computed
at full size, one or two per satellite (216 passes). A satellite counts as detected when the best-ranked of its
passes above threshold reports a delay within one sample and a frequency within 37.5 Hz (the bin holding the truth
or its neighbour) of the truth.

```
detected 194 of 200: 97.0 %, 95 % Clopper-Pearson interval [93.6, 98.9] %
true-cell ratio to floor mean: ideal 2.585, mean 1.906 (loss 2.43 dB); mean peak ratio 1.920; 216 passes
reported minus true, 202 passes above threshold within 3 samples and 100 Hz: delay mean -0.061 rms 0.438 samples,
frequency mean -0.52 rms 9.52 Hz
```

| THRESHOLD | Detected | 95 % interval |
|---|---|---|
| 0x1800 (1.5000) | 99.0 % | 96.4 to 99.9 % |
| 0x19C3 (1.6101) | 99.0 % | 96.4 to 99.9 % |
| 0x1AAA (1.6665) | 97.0 % | 93.6 to 98.9 % |
| 0x1B00 (1.6875) | 96.0 % | 92.3 to 98.3 % |
| 0x1C00 (1.7500) | 88.0 % | 82.7 to 92.2 % |

Of the six misses at 0x1AAA, four were below threshold and two peaked one lane beyond the one-sample window. The
loss of the true cell grows from 2.07 dB for a truth within 0.1 sample of a lane to 2.69 dB halfway between lanes,
and from 2.44 dB near a hypothesis centre to 2.56 dB within 100 Hz of its edge.
