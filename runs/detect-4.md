# Detection campaign, run 4

Command: `make detect` (`detect --count 200 --threads 8 --seed 4`) at commit 412729d, the model with the
magnitude shift by 4 and the reset values THRESHOLD 0x1AB0 and REQUANT_THRESHOLD 95. It took 257 s on 8
threads. Full size: 4,194,304-word captures, K = 142, 256 lanes, 22 dB-Hz.

```
detected 190 of 200: 95.0 %, 95 % Clopper-Pearson interval [91.0, 97.6] %
true-cell ratio to floor mean: ideal 2.585, mean 1.907 (loss 2.43 dB); mean peak ratio 1.922; 216 passes
reported minus true, 195 passes above threshold within 3 samples and 100 Hz: delay mean -0.014 rms 0.409 samples
```

| Case | Satellites | Detected | 95 % interval | Loss of the true cell |
|---|---|---|---|---|
| truth 0.0 to 0.1 sample from a lane | 32 | 100.0 % | 89.1 to 100 % | 2.32 dB |
| truth 0.3 to 0.4 sample from a lane | 34 | 88.2 % | 72.5 to 96.7 % | 2.77 dB |
| truth 0.4 to 0.5 sample from a lane | 41 | 87.8 % | 73.8 to 95.9 % | 2.77 dB |
| 0.3 to 0.4 bin from a bin centre | 40 | 87.5 % | 73.2 to 95.8 % | 2.72 dB |
| 0 to 100 Hz from the hypothesis centre | 47 | 95.7 % | 85.5 to 99.5 % | 2.29 dB |
| 400 to 500 Hz from the hypothesis centre | 55 | 96.4 % | 87.5 to 99.6 % | 2.47 dB |
| all | 200 | 95.0 % | 91.0 to 97.6 % | 2.43 dB |

The lower end of the interval is above the specification's 90 %. The full search detects at least this rate
less the false-alarm bound of run false-alarm-4 (8.5e-4), because the other passes can take the report from
the true pass only through a noise cell above threshold. Truth between lanes and between bins falls below 90 %
on its own, as the budget expects; only the average over random cases is specified.
