# Netlist smoke test, run 5

Command: `make netlist-sim` (search_short on the synthesized netlist) on the tree of commit 1456012
(32,109 LUT4, 45,861 flip-flops), with the command ports' staged copies and the folded links. The folds
were taken out again after `runs/pnr-22.md`, so the landing netlist (that of commit 67eb0f6, placed in
`runs/pnr-20.md`) was not run here; it differs by the folded modules, each proved equal with Yosys's
equivalence checks. Verilator built the netlist with the ECP5 cell models and the stand-ins
of `tb/netlist/`, beside place and route runs and the full-length runs; building and running took
52 min 48 s.

```
tb: pass search: satellite detected (RESULT_STATUS 0x103)
tb: pass search: RESULT_DELAY 200 at the satellite's delay 200.25
tb: pass search: RESULT_FREQUENCY 2875 within a bin of 1437.5 Hz
tb: 31 passed, 0 failed
```
