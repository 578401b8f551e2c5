`verilator_config

// the testbench stand-in is only here to close the hierarchy
lint_off -file "tb/*"

// unused spare bits of packed payloads and uniform ports are deliberate
lint_off -rule UNUSEDSIGNAL -file "rtl/*"
lint_off -rule UNUSEDPARAM -file "rtl/*"
lint_off -rule PINCONNECTEMPTY -file "rtl/*"
