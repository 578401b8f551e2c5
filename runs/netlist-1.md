# Netlist smoke test and four-state run

## Netlist smoke test

`make netlist-sim` on the netlist of commit e136f2f (the testbench of commit 18ec9e4, which keeps the
RTL probes of reset_release and confirm_upset out of the netlist build): the Verilator build and the
search_short scenario took 82 minutes together on a loaded machine.

```
netlist search_short: tb: 30 passed, 0 failed
```

A first build failed because those two scenarios reach into RTL names that the flat netlist does not
have (47 errors such as `Can't find definition of 'back' in dotted scope`); they are now compiled
only without `NETLIST_SIM`. On an earlier netlist, with one SECDED parity LUT of the capture path
inverted in a copy (INIT 6996 to 9669), capture_short failed with all 6,000 stored words differing
from the model, so the run does see a netlist fault. The netlist of the current bin stores (commit
a35fa89) has not been simulated.

## Four-state run

`make fourstate` at commit 9698505 passed in 2 min 18 s:

```
fourstate: outputs checked from 11.0 us to 500.0 us at 117474 changes
fourstate: passed, no unknown output
```

Its first run on that commit failed to elaborate, because the SRAM controllers had moved into
`sram_side` and the bench still named the old path of the data pins' drive enables; the bench now
uses the new path. With the reset of the port owner removed in a copy of the control block,
`spi_a_miso` was unknown from 18.75 us and the run failed with 1,012 unknown outputs. The run is now
part of `make ci`.
