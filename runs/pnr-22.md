# Place and route, run 22 (the folded links and corr_back)

Netlist: `make synth` of commit 1456012, whose RTL folds the links' and the lock synchronizer's
written-out copies into `voted_register` and `sync_bit`, builds the reset copies from two
`voted_register` stages and gives corr_back's run and scan states one front-error branch (commits
1c1f588 to 8867956). Each changed module was proved equal to its previous version with Yosys's
equivalence checks, and corr_back's next-state block with a SAT miter; 32,109 LUT4, 9,017 CCU2C and
45,861 flip-flops against 32,096, 9,022 and 45,861. `make pnr-release BUILD=... PNR_THREADS=2
RELEASE_JOBS=4` on commit 0efa722 (the control region alone), `--placer static`, plain router2.

| Seed | Wire length after placement | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 20, corr_clk and sram_clk |
|---|---|---|---|---|---|---|
| 3 (committed) | 346,466 | 73.00, fails | 71.53 | 104.64 | 87.15, fails | 75.51, 103.63 |
| 2 | 337,041 | 74.61, fails | 69.24 | 114.84 | 94.28, fails | 72.74, 87.77 |
| 4 | 344,663 | 74.16, fails | 66.80 | 114.80 | 83.46, fails | 77.05, 85.88 |
| 1 | 331,401 | not finished | | | | 78.22, 96.25 |

Hold is met, the crossing check passes (2,034 crossings) and the triplication check passes (631 local
triplicated registers, the lock synchronizer's vote counted once more under its `sync_bit` name) on the
three routed seeds. Seed 1 was still in the router when the run was stopped to land, at corr_clk 62.88
and sram_clk 72.85 MHz in its last reported iteration.

## Outcome

The logic is the same, but the new netlist places differently, and corr_clk fails on every routed
seed, where run 20's netlist met it on three of four, the committed seed among them. The folds were
taken out again (commit 7f1af17 restores the RTL of commit e054457), so the committed seed names run
20's placement. Commits 1c1f588 to 8867956 keep the folds for the next place and route that changes
the netlist anyway.
