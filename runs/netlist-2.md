# Netlist smoke test, run 2

Command: `make netlist-sim` (search_short on the synthesized netlist), with the netlist of `make synth`
at commit 6b947ab, the netlist that the release runs of `runs/pnr-8.md` placed (27,541 LUT4, 40,544
flip-flops). It does not include the reset hold-off of the result map's write (commit 69bfd65). Verilator
built the netlist with the ECP5 cell models and the stand-ins of `tb/netlist/`, on a shared machine;
building and running took 101 min 45 s.

```
tb: pass search: RESULT_DELAY 200 at the satellite's delay 200.25
tb: pass search: RESULT_FREQUENCY 2875 within a bin of 1437.5 Hz
tb: 30 passed, 0 failed
```

The capture, the four passes, the confirmation and the report equal the model, as in run 1 on the
netlist of commit e136f2f. Only search_short was run on the netlist.
