# Netlist smoke test, run 6

Command: `make netlist-sim` (search_short on the synthesized netlist) on the netlist of commit b839efe,
the one placed in `runs/pnr-24.md` (32,844 LUT4, 9,034 CCU2C, 47,213 flip-flops). The RTL of the
present tree differs from it only by two blank lines. Verilator built the netlist with the ECP5 cell
models and the stand-ins of `tb/netlist/` in 19 minutes and ran it in 41 minutes, beside the full-length
runs, coverage and a release place and route.

```
tb: pass search: satellite detected (RESULT_STATUS 0x103)
tb: pass search: RESULT_DELAY 200 at the satellite's delay 200.25
tb: pass search: RESULT_FREQUENCY 2875 within a bin of 1437.5 Hz
tb: 31 passed, 0 failed
```

The result is that of runs 4 and 5. Only search_short runs on the netlist; the other scenarios were not.
