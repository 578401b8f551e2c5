# Triplicated control block, first placement attempts

The control block was triplicated with voted feedback on top of commit e136f2f: each copy keeps its
registers in one packed structure, exports it, takes the other two copies' structures in and reads
only the two-of-three vote. Every process loads the voted value of all its registers before it
assigns, so a register that is not written in a clock still takes the vote. The SPI pin and PLL-lock
synchronizers became three per copy, every output of the block was voted, and the copies were kept
apart through synthesis (`read_slang --best-effort-hierarchy`, `keep_hierarchy`) and constrained to
three regions by a nextpnr pre-place script. All thirteen scenarios of that time passed, and a bench
outside the repository saw flips in one copy's configuration, watchdog count, sequencer state and
`irq_a` corrected within two clocks with no output moving.

| | Single copy (e136f2f) | Three copies |
|---|---|---|
| LUT4 | 26,967 | 47,558 |
| CCU2C | 8,832 | 9,609 |
| flip-flops | 38,544 | 42,767 |
| TRELLIS_DPR16X4 | 41 | 93 |

Each copy is about 7,900 LUT4, 401 CCU2C and 2,102 flip-flops, 2.5 times the single block's 3,100
LUT4, because loading the vote into every register on every clock rules out clock-enable flip-flops
and puts a voter and a multiplexer in front of most register bits. The design then fills 83 % of the
device's logic cells (69,278 of 83,640).

| Regions (three side by side along the bottom, x 2 to 124) | Copy's share of its region | Result |
|---|---|---|
| rows 55 to 93 | 75 to 77 % | no legal placement |
| rows 40 to 93 | 55 % | no legal placement |
| rows 20 to 93 | 41 % | legal after 35 heap iterations, stopped in refinement (wire length 973,676) |

Nothing was routed, so no clock figure or placement check exists for the triplicated design, and it
is not part of the main line. Next: keep clock-enable flip-flops and vote only what each register
loads (a held register keeps its own value, and a periodic reload from the vote corrects it), which
brings a copy back near the single block's size, and triplicate the reset request registers and the
command handshakes, which are still single copies.
