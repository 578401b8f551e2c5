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
