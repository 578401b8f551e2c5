yosys -import

set sources [split [string trim $::env(RTL_SOURCES)]]
set output $::env(OUTPUT)

read_slang -D SYNTHESIS --top acq_top {*}$sources
hierarchy -top acq_top

synth_ecp5 -nowidelut -top acq_top -json $output
tee -o [file dirname $output]/utilization.txt stat
