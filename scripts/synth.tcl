yosys -import

set sources [split [string trim $::env(RTL_SOURCES)]]
set output $::env(OUTPUT)
set share [exec yosys-config --datdir]

read_verilog -lib $share/lattice/cells_sim_ecp5.v
read_slang -D SYNTHESIS --top acq_top $share/lattice/cells_bb_ecp5.v {*}$sources
hierarchy -top acq_top

# the SRAM subsystem is mapped to LUTs on its own, because ABC relaxes every path of a module to
# the delay of its slowest one, which in the whole design is a ctrl_clk path
setattr -mod -set keep_hierarchy 1 sram_subsystem*
synth_ecp5 -nowidelut -top acq_top
setattr -mod -unset keep_hierarchy sram_subsystem*
flatten
hierarchy -top acq_top
opt_clean
write_json $output
tee -o [file dirname $output]/utilization.txt stat
