# Single-upset campaign, run 6 (the SRAM, result map and lock synchronizer copies)

Commits 502c866 and 6958089 build three voted copies of the registers outside the control block and
the links that were classed triplicated but still built as one flip-flop each. The target list of the
netlist before them (commit fff3504) held 503 such register bits as flop lines without copies, and 72
bits of the SRAM subsystem's slot flags and ECC counters as memory lines without copies:

| Unit | Registers | Bits |
|---|---|---|
| `sram_subsystem` | capture slot address, enable, load and busy flags, end-of-capture flags, capture count and its two parts, ECC counters and their input flags | 93, and 72 in memory lines |
| `sram_side`, each side | grant, busy, decode flags, slot address | 25 |
| `sram_controller`, each side | arbitration counters, issue valid, write and scrub flags, chip enable, write enable, byte writes, issue address, write stages, data-pin enables, read and scrub stages, read outputs | 86 |
| `result_map` | clear sweep, store, port entry, host read request and response, ECC counters and host decode flags | 106 |
| `corr_back` | pass entry | 9 |
| `corr_front` | code RAM ECC counters | 32 |
| `code_generator` | encoded word, now classed datapath | 39 |
| `pll_lock_sync` | two synchronizer stages | 2 |

The result map also gained its two block RAM enables as formed-ahead registers. In the new list every
flop line of class triplicated outside the control block and the links has eight fields (its name and
its two copies): 6,096 lines, against 4,482 lines with eight fields and 503 with six before.

## Run

The list was built with `make BUILD=... $BUILD/seu/targets.txt` on the tree of commit 6958089 and
filtered, outside the repository, to every memory line and the 1,614 flop lines of the copies above.
The campaign ran as

```
python3 scripts/seu_campaign.py --simulator $BUILD/tb-seu/Vtb_top --targets <filtered list> \
    --build $BUILD/seu/units --jobs 3 --with-copies
```

without `--netlist`, because the filtered list does not hold the netlist's whole count.

| Figure | Value |
|---|---|
| runs | 5, each with 322 or 323 register flips and a share of the RAM words |
| register bits flipped | 1,614 (the three copies of each bit above) |
| flips whose copies agreed again within 256 clocks | 1,614, each on the first clock after the flip |
| flip events | 1,212 at random times, 209 at handshake edges, 183 at loads, 5 at PPS edges, 5 at reset releases |
| RAM words flipped | 61,080 |
| runs failed | 0 |
| golden run | 141 s |

```
seu: seed 1215555805, 5 runs, 0 failed, 1614 register flips, 1614 agreed again within 256 clocks, 61080 RAM words flipped
```

## Not covered

The whole campaign (`make seu`) was not rerun, so the other triplicated registers and the datapath
sample were not flipped on these commits. The control block, the ctrl_clk ends of the links and the
SRAM I/O-cell registers stay single copies (known issues 2 and 4). The pass state and cancel flag of
`corr_back` are single copies classed with the datapath and were not flipped.
