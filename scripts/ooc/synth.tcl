yosys -import

set sources [split [string trim $::env(OOC_SOURCES)]]
set top $::env(TOP)
set output $::env(OUTPUT)
set share [exec yosys-config --datdir]

read_verilog -lib $share/lattice/cells_sim_ecp5.v
read_slang -D SYNTHESIS --top $top $share/lattice/cells_bb_ecp5.v {*}$sources
hierarchy -top $top

synth_ecp5 -nowidelut -top $top -json $output
tee -o [file dirname $output]/utilization.txt stat
