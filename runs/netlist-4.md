# Netlist smoke test, run 4

Command: `make netlist-sim` (search_short on the synthesized netlist) on the tree of commit bef8e80,
the netlist placed in `runs/pnr-19.md` (31,599 LUT4, 45,158 flip-flops), with the FIFO's delayed
clear, the second stage of reset copies and the links' and units' copies. Verilator built the netlist
with the ECP5 cell models and the stand-ins of `tb/netlist/`, beside a release place and route, the
upset campaign and a CI dry run; building and running took 50 min 28 s.

```
tb: pass search: satellite detected (RESULT_STATUS 0x103)
tb: pass search: RESULT_DELAY 200 at the satellite's delay 200.25
tb: pass search: RESULT_FREQUENCY 2875 within a bin of 1437.5 Hz
tb: 31 passed, 0 failed
```

The corr_back pass state copies (commit 13f3726) and later RTL changes were not run on the netlist.
