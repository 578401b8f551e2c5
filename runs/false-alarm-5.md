# False-alarm bound, run 5

Command: `make detect` at commit 472c2d7 (`noise_stats --captures 16 --passes 12 --threads 12 --seed 4`),
the model with the quarter-chip replica start phase and the code phase in 1/16 sample. 192 full 256-lane
passes over 16 noise-only full-length captures, 33 s.

```
block magnitudes / block mean: 266096640 values, mean 1.0000, variance 0.9994 (exponential 1), largest 19.10
cells / floor mean: 1873920 cells, largest 1.4614
floor spread: bound at THRESHOLD with equal block means 8.472e-04, with the worst pass's block means 8.701e-04
THRESHOLD 0x1ab0 (1.6680): search false-alarm bound 8.701e-04 (exponential cells without the bound: 3.646e-05)
smallest THRESHOLD with bound <= 1.0e-03: 0x1aa6 (1.6655), bound 9.987e-04
```

The start phase moves every replica by half a sample, so the noise passes correlate against other replica
samples than in run 4 (`runs/false-alarm-4.md`), and the statistics move within their spread. The bound at
THRESHOLD 0x1AB0 is 8.7e-4 a search (8.5e-4 in run 4), within the specification's 1e-3, and the smallest
threshold meeting 1e-3 moved by one LSB, from 0x1AA5 to 0x1AA6. THRESHOLD is unchanged.
