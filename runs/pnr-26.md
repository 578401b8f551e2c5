# Place and route, run 26 (regions for the FIFO block RAMs)

Netlist: `make synth` of commit b839efe (run 24's, unchanged RTL). `make pnr-release BUILD=...
PNR_THREADS=2 RELEASE_JOBS=4` with a region file beside `constraints/regions.csv` that gave the block
RAM of the capture FIFO and of each replay FIFO a stretch of the block RAM row at row 46 (columns 4 to
12, 13 to 19 and 20 to 26).

Cause. In run 24 the SRAM logic sat at the top left of the device (the shared logic around row 9, the
sides around rows 14 to 23), while the placer put the three FIFO block RAMs at row 70 and their
pointer and flag logic at rows 78 to 91, next to the correlator front end. Every worst sram_clk path
of runs 24 and 25 crossed that span: 8 to 10 ns of routing for one to six LUT levels. Row 46 is the
nearest block RAM row with free sites in the left third of the device (row 22 is full).

| Seed | Wire length | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 24 |
|---|---|---|---|---|---|---|
| 3 (committed) | 315,898 | not routed | | | | 82.20, 100.72 |
| 1 | 317,662 | 88.74 | 69.50 | 110.98 | 121.83 | 71.47, 100.22 |
| 2 | 323,462 | 89.45 | 65.28 | 100.44 | 111.15, fails | 77.93, 92.70 |
| 4 | 319,876 | not routed | | | | 74.50, 103.28 |

Seed 1 met every clock, the first placement of the whole design to do so, with the FIFO logic now at
rows 19 to 31 beside the SRAM logic (rows 13 to 23). Seeds 3 and 4 stopped before routing: the
static placer's refinement moved the replay A block RAM out of its region, and `scripts/floorplan.py`
moves only logic cells back (`ValueError: 1 cells outside their regions could not be moved, such as
core.replay_a_fifo.memory.0.0`).

Fix for run 27: the floorplan script binds each block RAM of a region to a site of that region before
placement, and the three regions are narrowed to the sites that seed 1 chose.
