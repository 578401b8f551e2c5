#!/bin/sh
mkdir -p "${1:?build folder}" || exit 1
build=$(cd "$1" && pwd)
cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/seu
failures=0

. tests/cases/check.sh

check pass "" python3 scripts/seu_flops.py $cases/netlist.json --classes $cases/classes.csv
check fail "line 4 core.capture.\*_register.\*, line 5" python3 scripts/seu_flops.py $cases/netlist.json --classes $cases/overlap.csv
check fail "core.spare.pending: no pattern" python3 scripts/seu_flops.py $cases/netlist.json --classes $cases/overlap.csv
check fail "one of triplicated" python3 scripts/seu_flops.py $cases/netlist.json --classes $cases/bad_class.csv
check fail "No such file" python3 scripts/seu_flops.py $cases/absent.json --classes $cases/classes.csv

echo "seu cases: $failures failed"
test $failures -eq 0
