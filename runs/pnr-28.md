# Place and route, run 28 (a region for the SRAM status link), not placed

Netlist: `make synth` of commit b839efe, with run 27's floorplan (`constraints/ram_regions.csv`) and one
more region: every cell of `core.sram_status_link.` (1,571 cells) in columns 24 to 50, rows 28 to 39,
between the SRAM logic and the control region. `make pnr-release BUILD=... PNR_THREADS=2
RELEASE_JOBS=4 FLOORPLAN=...`.

Cause. Two of run 27's four worst sram_clk paths run through the status link, whose source side
spread over rows 23 to 91: its send strobe and the reset vote that gates it sit near the SRAM logic,
and its sent counts and increments carry chain up to 60 rows away, 8 to 9 ns of routing for three
LUTs.

Result. No seed placed. The static placer reached its strict legalisation of all 50,217 cells about
four minutes after the start on each seed and had not left it 35 minutes later, when the runs were
stopped. It behaved as it did with the regions for the SRAM sides (`runs/pnr-21.md`). The region was
not tried at another size, so whether a larger box legalises is not known. The committed floorplan
stays that of run 27.
