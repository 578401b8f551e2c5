# False-alarm bound, run 2

Command: `noise_stats --captures 16 --passes 12 --threads 12 --seed 2`. It took 93 s on 12 threads
(9 min of processor time).

This run doubles the data of run 1 with fresh seeds, 192 full passes and 266 million normalized block magnitudes,
to see how far the threshold moves with the estimate.

```
block magnitudes / block mean: 266096640 values, mean 1.0000, variance 0.9987 (exponential 1), largest 19.63
block mean / pass mean: spread 0.0250 rms, range 0.9029 to 1.1081
floor spread: bound at THRESHOLD with equal block means 2.022e-02, with the worst pass's block means 2.068e-02
THRESHOLD 0x19c3 (1.6101): search false-alarm bound 2.068e-02 (exponential cells without the bound: 9.786e-04)
smallest THRESHOLD with bound <= 1.0e-03: 0x1aa5 (1.6653), bound 9.962e-04
```

| Run | Passes | Bound at 0x19C3 | Smallest THRESHOLD for 1e-3 |
|---|---|---|---|
| 1 | 96 | 2.19e-2 | 0x1AAA (1.6665) |
| 2 | 192 | 2.07e-2 | 0x1AA5 (1.6653) |

The two runs agree to 5 LSB of THRESHOLD. The spread of block means costs little, because the weights average to
one and enter the bound only at second order.
