#!/bin/sh
mkdir -p "${1:?build folder}" || exit 1
build=$(cd "$1" && pwd)
cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/flow
failures=0

. tests/cases/check.sh

check pass "" python3 scripts/check_crossings.py $cases/crossing_routed.json $cases/crossing_report.json
check fail "over bound" python3 scripts/check_crossings.py $cases/crossing_routed.json $cases/crossing_slow_report.json
check fail "unclassified destination" python3 scripts/check_crossings.py $cases/crossing_unmarked_routed.json $cases/crossing_report.json
check fail "logic between" python3 scripts/check_crossings.py $cases/crossing_voted_routed.json $cases/crossing_report.json
check fail "detailed_net_timings" python3 scripts/check_crossings.py $cases/crossing_routed.json $cases/summary_no_detail/report.json
check pass "" python3 scripts/check_crossings.py $cases/crossing_wide_ram_routed.json $cases/crossing_ram_report.json
check fail "unclassified destination" python3 scripts/check_crossings.py $cases/crossing_narrow_ram_routed.json $cases/crossing_ram_report.json
check pass "" python3 scripts/check_crossings.py $cases/crossing_triplicated_routed.json $cases/crossing_triplicated_report.json
check fail "copy 1 synchronizes copy 2" python3 scripts/check_crossings.py $cases/crossing_crossed_copies_routed.json \
    $cases/crossing_triplicated_report.json

triplication="python3 scripts/check_triplication.py"
check pass "" $triplication $cases/triplication_netlist.json $cases/triplication_placed.json $cases/triplication_regions.csv
check fail "copies merged" $triplication $cases/triplication_merged_netlist.json $cases/triplication_placed.json \
    $cases/triplication_regions.csv
check fail "outside the region" $triplication $cases/triplication_netlist.json $cases/triplication_stray_placed.json \
    $cases/triplication_regions.csv
check fail "overlap" $triplication $cases/triplication_netlist.json $cases/triplication_placed.json \
    $cases/triplication_overlap_regions.csv
check pass "" $triplication $cases/triplication_netlist.json $cases/triplication_placed.json \
    $cases/triplication_nested_regions.csv
check fail "region core: 4 cells outside" $triplication $cases/triplication_netlist.json $cases/triplication_placed.json \
    $cases/triplication_nested_stray_regions.csv
check fail "covered by 0 regions" $triplication $cases/triplication_netlist.json $cases/triplication_placed.json \
    $cases/triplication_no_regions.csv
check fail "cannot read the netlist" $triplication $cases/absent.json $cases/triplication_placed.json \
    $cases/triplication_regions.csv
check fail "cannot read the placed design" $triplication $cases/triplication_netlist.json $cases/absent.json \
    $cases/triplication_regions.csv
check fail "cannot read the regions" $triplication $cases/triplication_netlist.json $cases/triplication_placed.json \
    $cases/absent.csv

check pass "" python3 scripts/placement_picture.py $cases/placement_routed.json "$build/placement.png"
check pass "" python3 -c "import struct, sys; data = open(sys.argv[1], 'rb').read(24); \
sys.exit(data[1:4] != b'PNG' or struct.unpack('>I', data[16:20])[0] > 800)" "$build/placement.png"
check fail "no placed cells" python3 scripts/placement_picture.py $cases/crossing_routed.json "$build/unplaced.png"

check pass "" python3 scripts/pnr_summary.py $cases/summary_pass
check fail "osc_clk: FAIL" python3 scripts/pnr_summary.py $cases/summary_slow
check fail "2 hold violations" python3 scripts/pnr_summary.py $cases/summary_hold
check fail "detailed_net_timings" python3 scripts/pnr_summary.py $cases/summary_no_detail

summary="python3 scripts/pnr_summary.py --release"
check pass "" $summary $cases/summary_pass $cases/summary_slow $cases/summary_pass
check fail "0 of 1 other placements pass" $summary $cases/summary_pass $cases/summary_slow
check fail "committed placement FAILS" $summary $cases/summary_slow $cases/summary_pass
check fail "not run" $summary $cases/summary_pass $cases/summary_hold
rm -rf "$build/summary_fe_fail" && cp -r $cases/summary_pass "$build/summary_fe_fail" && echo 1 > "$build/summary_fe_fail/fe_budget.status"
check fail "| FAIL | FAIL |" $summary $cases/summary_pass "$build/summary_fe_fail"

budget="python3 scripts/check_fe_budget.py"
check pass "" $budget $cases/fe_falling constraints/fe_budget.csv
check fail "hold margin" $budget $cases/fe_rising constraints/fe_budget.csv
check fail "not in the input register of its I/O cell" $budget $cases/fe_fabric constraints/fe_budget.csv
check fail "has no arrival in the timing report" $budget $cases/fe_no_arrival constraints/fe_budget.csv
check fail "failure: KeyError" $budget $cases/fe_hook_error constraints/fe_budget.csv
check fail "has no clock_network" $budget $cases/fe_falling $cases/fe_budget_incomplete.csv
check fail "cannot read" $budget $cases/absent constraints/fe_budget.csv

mutate="python3 scripts/mutate.py apply --operator relational"
check fail "does not apply" $mutate "      sent <= counter_rst ? '0 : load ? totals : sent_voted;"
check fail "does not apply" $mutate "    else if (ready) count[3:0] <= count[3:0] + 1'b1;"
check pass "" $mutate "  assign credit = level <= CREDIT_LEVEL;"
check pass "" $mutate "      late <= level <= CREDIT_LEVEL;"

echo "$failures failures"
[ $failures -eq 0 ]
