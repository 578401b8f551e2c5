#!/bin/sh
mkdir -p "${1:?build folder}" || exit 1
build=$(cd "$1" && pwd)
cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/seu
failures=0

# expect an exit status of 0 (pass) or, for fail, a non-zero status and the reason in the output
check() {
    expected=$1 reason=$2
    shift 2
    "$@" > "$build/output.txt" 2>&1
    status=$?
    if [ "$expected" = pass ] && [ $status -eq 0 ]; then
        echo "ok   $*"
    elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q -- "$reason" "$build/output.txt"; then
        echo "ok   $* ($reason)"
    else
        echo "FAIL $* (exit $status, expected $expected $reason)"
        cat "$build/output.txt"
        failures=$((failures + 1))
    fi
}

check pass "" python3 scripts/seu_flops.py $cases/netlist.json --classes $cases/classes.csv
check fail "line 4 core.capture.\*_register.\*, line 5" python3 scripts/seu_flops.py $cases/netlist.json --classes $cases/overlap.csv
check fail "core.spare.pending: no pattern" python3 scripts/seu_flops.py $cases/netlist.json --classes $cases/overlap.csv
check fail "one of triplicated" python3 scripts/seu_flops.py $cases/netlist.json --classes $cases/bad_class.csv
check fail "No such file" python3 scripts/seu_flops.py $cases/absent.json --classes $cases/classes.csv

echo "seu cases: $failures failed"
test $failures -eq 0
