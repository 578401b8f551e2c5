# Place and route, run 29 (reset copies for the SRAM counters and status link)

Netlist: `make synth` of commit c1baf03, run 27's RTL and floorplan with two more reset copy units: each
SRAM side's ECC counters and the SRAM status link took the board counter reset through registered
copies of their own (18 flip-flops). `make pnr-release BUILD=... PNR_THREADS=2 RELEASE_JOBS=4`. The
twenty-three scenarios passed on this RTL (`make sim`), and the class check found every flip-flop in
exactly one class.

Cause. In run 27 the status link's sent counts and the ECC counters sat at rows 55 to 93 near the
board reset's synchronizer at row 86, which reached them with no registered copy, and two of the four
worst sram_clk paths ran through the status link.

| Seed | Wire length | corr_clk (75) | ctrl_clk (50) | fe_clk (40.92) | sram_clk (120) | Run 27 |
|---|---|---|---|---|---|---|
| 3 (committed) | 347,536 | 85.27 | 72.73 | 93.22 | 105.69, fails | 86.39, 110.16 |
| 1 | 323,614 | 69.99, fails | 65.61 | 101.39 | 110.07, fails | 79.61, 102.88 |
| 2 | 314,922 | 84.37 | 70.81 | 97.60 | 110.06, fails | 88.70, 97.07 |
| 4 | 330,604 | 75.04 | 70.70 | 103.77 | 96.05, fails | 75.34, 115.96 |

Hold is met and the crossing and triplication checks pass on all four seeds.

## Outcome

The status link left the worst path on three seeds, but sram_clk did not rise as a whole (96.05 to
110.07 MHz against 97.07 to 115.96), the committed seed fell by 4.5 MHz and corr_clk failed on seed 1.
The worst sram_clk path of three seeds is now side B's output enable, from its controller's read or
scrub stage registers at columns 46 to 54 to the `sram_b_oe_n` output cell at column 126, with 7.9 to
9.2 ns of routing:

```
seed 4: side_b.controller.read_stage_register.copy_a (46, 21) -> sram_b_oe_n output cell (126, 80)
                                                         10.41 ns, 9.23 ns routing
```

Commit 6de13fd reverts the change, so the design keeps run 27's RTL.
