# False-alarm bound, run 1

Command: `noise_stats --captures 8 --passes 12 --threads 12 --seed 1`, with the tool defaults noise_sigma 1.7,
REQUANT_THRESHOLD 95, K = 142 and full 4,194,304-word captures. It took 49 s on 12 threads
(4 min of processor time).

Eight noise-only captures were synthesized and 12 passes of random hypothesis and window were run on each, 96
full passes in all. Every block magnitude that enters a complete cell was divided by its block's mean, which gave
133 million samples. Their distribution is exponential to within the sampling error out to 14 times the mean, and
the logarithm of the moment-generating function agrees with -ln(1 - lambda) to the fourth decimal.

```
block magnitudes / block mean: 133048320 values, mean 1.0000, variance 0.9989 (exponential 1), largest 17.87
block mean / pass mean: spread 0.0250 rms, range 0.9153 to 1.0921
cells / floor mean: 936960 cells, largest 1.4529
THRESHOLD 0x19c3 (1.6101): search false-alarm bound 2.186e-02 (exponential cells without the bound: 9.786e-04)
smallest THRESHOLD with bound <= 1.0e-03: 0x1aaa (1.6665), bound 9.897e-04
```

The bound is the union over 336 passes and 9,760 complete cells of a Chernoff bound on one cell. For a cell,
blocks are independent because they use disjoint samples. The cell over the floor mean equals the weighted mean of
the normalized block magnitudes, with each block weighted by its own mean over the pass mean, so the floor's
estimation error enters through those weights. The bound uses, for each of the 40 bins, that bin's empirical
moment-generating function raised by three standard errors and the block weights of the worst observed pass.

| THRESHOLD | Chernoff union bound | exponential cells, exact tail |
|---|---|---|
| 0x19C3 (1.6101) | 2.2e-2 | 9.8e-4 |
| 0x1AAA (1.6665) | 9.9e-4 | |

The 1.61 in the detection budget is the exact Gamma tail of exponential cells and is not a bound. The Chernoff
bound is about 22 times looser at that ratio, and 0x19C3 does not meet 1e-3 per search by this method.

Not checked here: the observed cell tail is compared with the bound only down to 0.6 cells a pass above 1.35
(observed 0.61, bound 8.9), far from the tail that matters.
