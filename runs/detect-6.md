# Detection campaign, run 6: the whole campaign with the code-phase report

Command: `make detect BUILD=...` on commit 5946091 (the model, its tools and the campaign settings of
run 4, with the code-phase report of run 5): noise-only statistics on 16 captures and then 200
satellites at 22 dB-Hz, seed 4, 12 threads, 31 s and 59 s wall clock. Run 5 had the code-phase report
only on reduced campaigns; this is the first whole campaign with it.

```
THRESHOLD 0x1ab0 (1.6680): search false-alarm bound 8.520e-04 (exponential cells without the bound: 3.646e-05)
detected 190 of 200: 95.0 %, 95 % Clopper-Pearson interval [91.0, 97.6] %
code phase of the reported pass, reported minus true delay in samples, by the sign of f_h:
  group          count     mean      rms  largest     >1
  f_h <= -100      101    0.015    0.428    1.097      2
  -100 < f_h < 0     2   -0.741    0.759    0.904      0
  0 <= f_h < 100     1    0.305    0.305    0.305      0
  f_h >= 100        88   -0.029    0.381    0.917      0
largest code-phase error 1.097 samples over 192 reports in the right cell's neighbourhood, 2 more than one sample off, 0 reports elsewhere
```

The detection rate and the false-alarm bound repeat run 4 (`runs/detect-4.md`, `runs/false-alarm-4.md`)
exactly, as the model and seed are unchanged. The mean code-phase error by the sign of the hypothesis
is 0.015 and -0.029 sample over the 189 reports with |f_h| of 100 Hz or more, so no offset of 0.43
sample by sign shows at these frequencies. The three reports with |f_h| below 100 Hz are too few to
judge the offset there (means -0.741 and 0.305). Two reports, both with f_h at or below -100 Hz, lie
1.0 to 1.1 samples off, so the requirement of a code phase exact to one sample is missed for 2 of 192
reports.
