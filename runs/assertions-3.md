# Link send assertion of commit 120b30a, seen failing

Commit 120b30a binds `link_send_check` (`tb/link_send_check.sv`) to every `cdc_handshake` of the
top-level testbench. Outside `src_rst` it fails when `src_send` is high in a clock in which `src_busy`
is high. Every sender keeps this rule today. `snapshot_link`, `event_link` and `link_sender` raise
their send for one clock, in the clock after one in which busy and their own send were low, and
busy can rise in between only with `src_rst`, because its request, check and acknowledge terms all
follow a load.

Two senders were broken in copies outside `rtl/`, each built with the Makefile's `VERILATOR_FLAGS`
into a folder of its own. The copies are not committed.

| Sender | Broken input | Scenario | Result |
|---|---|---|---|
| `snapshot_link` | busy left out of the send (`send_next = !src_rst && !send_voted`) | capture_short | `[2073000000] %Error: link_send_check.sv:17: Assertion failed in tb_top.dut.core.sram_status_link.link.send_check: send raised while the link is busy`, then `Verilog $stop`, exit status 1 |
| `link_sender` | `WAIT_FREE` sends without waiting for busy low | resets, reset_release, fe_clock_loss, capture_abort | not caught, all four pass |

`link_sender` leaves `ACKNOWLEDGE` only when busy is low, so `WAIT_FREE` meets a busy link only when
a start follows a lost send or a control reset within the few clocks that the handshake stays busy.
No scenario starts a command there, so the scenarios cannot show the busy test of `WAIT_FREE`.

With the copies removed, `make sim` on commit f9ded08 passes 23 of 23 scenarios, 1,432 checks and
none failed, in 33 min 51 s wall clock (other builds and runs shared the four cores for its first
12 minutes). The sends checked against busy, summed over the 23 scenarios:

| Handshake | Sends checked | Scenarios with none |
|---|---|---|
| `sram_status_link` | 2,340,248 | 0 |
| `corr_status_link` | 2,100,887 | 0 |
| `map_request_link` | 498 | 5 |
| `map_response_link` | 498 | 5 |
| `corr_command_link` | 259 | 5 |
| `sram_command_link` | 257 | 2 |
| `pass_report_link` | 136 | 5 |
| `fe_command_link` | 73 | 2 |

`make lint`, `make docs` and `make fourstate` pass (the four-state run checked outputs from 11.0 us to
500.0 us at 117,474 changes). Icarus 13 stops with a syntax error on both `bind` and the property's
implication, and the four-state build does not compile the testbench sources, so that run goes
without the check. Verilator 5.046 enables assertions unless `--no-assert` is given, which a
standalone test confirmed before commit f9ded08 made `--assert` explicit.

`make -j4 coverage`, whose build compiles the same testbench sources, passes 23 of 23 scenarios and
covers 2,651 of 2,738 RTL lines (96.8 %), as in `runs/coverage-6.md`, in 20 min 30 s. The upset
campaign, the full-length runs and `make watchdog-default` also build the bound check and were not
run. Only a Verilator elaboration of the testbench with `SEU_CAMPAIGN` defined was run, and it
reported no error. The netlist smoke test does not compile the check.
