# Front-end input budget, run fe-budget-1 (falling-edge capture, seed 3)

Netlist: `make synth` of commit 7a8d031, which moves the input registers of `fe_i` and `fe_q` to
the falling edge of fe_clk. Route: `make pnr SEED=3` with the check of commit 8a3997c (26 min 46 s
on two threads). The checks were rerun on the routed files with that commit's scripts, with the
same result.

## Cause

The six input registers took the rising edge of fe_clk. fe_clk reaches them through its LVCMOS18
input buffer, the DCC and the global network, so their clock edge comes later than the data by the
network delay. A front end that changes I and Q soon after its rising edge then breaks hold on every
sample, and the capture takes the next sample or a mix of two. The constraint file has no input
delay, and nextpnr times no path from these pins, so no run showed it.

## Fix

`io_in_reg` samples on the falling edge with `syn_useioff`, so yosys gives a `TRELLIS_FF` with
`CLKMUX` `INV` and nextpnr packs it into the I/O cell with its own clock inverter. The synthesized
netlist has the six registers on the `fe_clk` port net with no LUT in the clock path, and the packed
design has them in the I/O cells of the top edge:

```
fe_i[0] fe_i[0]$tr_io$IOL SIOLOGIC X4/Y0/SIOLOGICB INV IREG_OREG FF $glbnet$fe_clk$TRELLIS_IO_IN ['DCCA'] 7 fe_i_registered[0]
...
fe_q[2] fe_q[2]$tr_io$IOL SIOLOGIC X11/Y0/SIOLOGICA INV IREG_OREG FF $glbnet$fe_clk$TRELLIS_IO_IN ['DCCA'] 7 fe_q_registered[2]
```

`acq.config` sets `CLKIMUX INV` for these six cells (tiles `MIB_R1C5`, `C6`, `C7`, `C9`, `C10` and
`C11`) and `CLKIMUX CLK` for the 132 other I/O cells that have one. Each register feeds one `taps_i`
or `taps_q` flip-flop of `capture_unit`, directly or through one LUT (`fe_i[2]`, `fe_q[2]`). nextpnr
reports these nets with a rising launch, so it times them against the whole period:

```
fe_i_registered[0] posedge $glbnet$fe_clk$TRELLIS_IO_IN [('core.capture.taps_i_TRELLIS_FF_Q', 'M', 'posedge $glbnet$fe_clk$TRELLIS_IO_IN', [2.744, 2.744])]
```

The check bounds them by the low time instead.

## Results

```
Front-end inputs: 6 of 6 pins in input registers, falling edge, worst setup margin 4.595 ns, worst hold margin 7.088 ns, register to fabric 7.560 ns
| /var/cache/acq/build-fe/pnr/seed3 | yes | 87.80 of 75.00 | 62.83 of 50.00 | 108.18 of 40.92 | 120.67 of 120.00 | met | pass | pass | pass | pass |
crossings: 2034, failures: 0
Triplicated instances: 0. Local triplicated registers: 747, 13011 flip-flops in all copies. Regions: 1.
```

| | Rising edge (before) | Falling edge (this run) |
|---|---|---|
| setup margin at the input register | 18.04 ns | 4.60 ns |
| hold margin at the input register | -3.91 ns | 7.09 ns |
| input register to fabric register | whole period | 7.56 ns within the low time |
| seed 3 corr_clk, ctrl_clk, fe_clk, sram_clk | 75.18, 66.87, 104.18, 129.82 MHz (run 37) | 87.80, 62.83, 108.18, 120.67 MHz |

The rising-edge margins are computed with the same figures and routes, the pins and DCC being
unchanged. Utilization is that of run 37 within five LUTs (53,387 LUT4, 47,014 flip-flops). The
data routes are one pip and the clock routes seven pips, all at nextpnr's default 0.05 ns, so the
clock network delay is the assumed 0 to 4.0 ns of `constraints/fe_budget.csv`. The PPS route from
its input buffer to the three first synchronizer stages is 3.03 ns.

Tests on commit 7a8d031: `make -j4 sim` (23 of 23 scenarios, 13 min 21 s), `make lint`, `make
fourstate`, `make seu-classes` (0 bits without exactly one class), `make seu-sample` (seed
744172006, 36 register flips agreeing again within 256 clocks, 360 RAM words, 0 failed runs), `make
mutants` (M2, M3, M5 and M7 caught), `make docs` and `make constraints` pass, and `make flow-test`
passes on commit 8a3997c with the new front-end cases. With the input registers put back on the
rising edge and the new front-end model, capture_short fails (6,000 stored words differ from the
model), so the scenarios see the edge.

## Not checked

Seeds 1, 2 and 4 were not routed and `make pnr-release` was not run. Seed 3 meets sram_clk by 0.6 %.
No bitstream was packed (`make pack-ci` was not run), and the netlist smoke test, coverage and the
full-length runs were not run on this RTL. `make model-test`, `make stop-test`, `make fifo-test` and
`make scrubber-test` were not run, as none of their sources changed. The clock network delay, the
front-end clock to output, the fe_clk duty cycle and the board mismatch are assumed, because the
database holds no clock network figure and no front-end part is named. The check does not compute
the hold margin of the path into the fabric.
