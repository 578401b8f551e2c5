# Place and route, run 21 (a new machine, and regions for the SRAM sides)

## Run 20 repeated

`make pnr-release BUILD=... PNR_THREADS=2 RELEASE_JOBS=4` on commit e054457 (run 20's netlist) on a
new machine with the same tool versions (Yosys 0.69, nextpnr-0.11.1). Every seed gave run 20's wire
length and clocks to the hundredth of a MHz, so the committed seed still names one placement:

```
| .../pnr/seed3 | yes | 75.51 of 75.00 | 73.92 of 50.00 | 82.73 of 40.92 | 103.63 of 120.00 FAIL | met | pass | pass | FAIL |
| .../pnr/seed1 | yes | 78.22 of 75.00 | 73.19 of 50.00 | 100.42 of 40.92 | 96.25 of 120.00 FAIL | met | pass | pass | FAIL |
| .../pnr/seed2 | yes | 72.74 of 75.00 FAIL | 70.97 of 50.00 | 104.58 of 40.92 | 87.77 of 120.00 FAIL | met | pass | pass | FAIL |
| .../pnr/seed4 | yes | 77.05 of 75.00 | 76.52 of 50.00 | 101.87 of 40.92 | 85.88 of 120.00 FAIL | met | pass | pass | FAIL |
```

## Cause of the sram_clk paths

The placement of the SRAM units (median column of each side's cells, pins of side A at column 0 and
of side B at column 126) shows that side B is placed on the left half of the device, beside the
shared SRAM logic at columns 7 to 29, and is stretched between that logic and its pins:

| Seed | side A columns (median) | side B columns (median) |
|---|---|---|
| 3 | 0 to 50 (7) | 19 to 126 (32) |
| 1 | 0 to 55 (6) | 18 to 126 (37) |
| 2 | 0 to 33 (6) | 19 to 126 (51) |
| 4 | 0 to 47 (7) | 17 to 126 (28) |

The worst sram_clk path of seed 3 runs inside side B from its scrub walk at (29, 9) through the
capture-hit comparison at (26, 14) to the scrub request at (40, 25): six LUT levels, 7.73 ns of its
9.65 ns in routing. Seed 1's runs from a staged command valid copy at (28, 33) through seven LUT levels
of the capture read enable to a copy at (24, 65), beside the capture FIFO.

## Regions for the SRAM sides (failed)

Regions were given to each side beside its pins (columns 2 to 13 and 113 to 124, rows 6 to 88), and to
the shared SRAM logic with the capture FIFO and the staged command copies (columns 50 to 76, rows 60
to 84). `scripts/floorplan.py` and `scripts/check_triplication.py` were changed so that a cell belongs
to its longest matching region and pin cells stay out of regions (both kept, with two new flow-test
inputs). None of the attempts left placement:

| Attempt | What was tried | Outcome |
|---|---|---|
| a | the regions alone, four seeds | all four seeds in the static placer's logic legalisation ("Strict legalising 48609 cells") for over 25 minutes, stopped |
| b | each region's single cells bound in name order along its rows before placement | legalised on three seeds at a wire length of 681,727 to 731,763 (377,566 in run 20), the refinement took over 10 minutes an iteration, seed 1 stayed in legalisation; stopped |
| c | the region cells moved to the mean of their neighbours in 24 rounds, spread evenly over their box every sixth round, then bound to the nearest legal bel | all four seeds in legalisation for over 15 minutes, stopped |
| d | seed 3 placement alone, 40-minute limit: sides only, shared logic only, sides with their carry chains left free, all regions with chains free, the control region alone with its cells bound first, and the SRAM regions bound with the control region left to the legaliser | every variant still in the logic legalisation at the limit |

The static placer's global placement does not see regions, and its strict legaliser picks random
locations around each cell's global position and checks the region only then; with cells bound
before placement it did not finish either, even for the control region alone, whose unbound form
legalises in every release run. The regions were taken out again (commit 0efa722), and run 22 places
the landing netlist with the control region alone.

## Outcome

sram_clk is not met. Keeping each SRAM side beside its pins is the fix that the placement points to,
but no placer setting here honours those regions and finishes: the static placer does not legalise
them, and the heap placer could not legalise the control region (`runs/pnr-8.md`).
