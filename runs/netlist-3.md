# Netlist smoke test, run 3

Command: `make netlist-sim` (search_short on the synthesized netlist) on the tree of commit 8d88a22,
whose netlist is that of commit 6b48ea4 placed in `runs/pnr-16.md` (27,930 LUT4, 40,999 flip-flops).
Verilator built the netlist with the ECP5 cell models and the stand-ins of `tb/netlist/`, beside the
full-length runs; building and running took 49 min 29 s.

```
tb: pass search: satellite detected (RESULT_STATUS 0x103)
tb: pass search: RESULT_DELAY 200 at the satellite's delay 200.25
tb: pass search: RESULT_FREQUENCY 2875 within a bin of 1437.5 Hz
tb: 31 passed, 0 failed
```

The netlist reproduces the model's search with the scrub, FIFO and formed-ahead changes of runs 13 to 16.
