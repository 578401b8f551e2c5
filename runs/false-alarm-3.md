# False-alarm bound at THRESHOLD 0x1AB0

Command: `noise_stats --captures 16 --passes 12 --threads 12 --seed 2 --threshold 0x1ab0`. It took 87 s on
12 threads.

The seeds of run 2 were used again, so the captures and passes are the same. The run repeated run 2's figures
exactly and evaluated the bound at 0x1AB0, a few LSB above the largest of the two smallest thresholds, to leave
room for the estimate.

```
floor spread: bound at THRESHOLD with equal block means 8.328e-04, with the worst pass's block means 8.560e-04
THRESHOLD 0x1ab0 (1.6680): search false-alarm bound 8.560e-04 (exponential cells without the bound: 3.646e-05)
smallest THRESHOLD with bound <= 1.0e-03: 0x1aa5 (1.6653), bound 9.962e-04
```

| THRESHOLD | Search false-alarm bound |
|---|---|
| 0x19C3 (1.6101) | 2.07e-2 |
| 0x1AB0 (1.6680) | 8.6e-4 |
