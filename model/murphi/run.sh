#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-/var/cache/acq/murphi}
mkdir -p "$build" || exit 1

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found, install the Debian package rumur" >&2
  exit 1
fi

status=0
for model in sram_messages sram_pipeline; do
  log=$build/$model.log
  rm -f "$build/$model" "$build/$model.c" "$log"

  rumur --quiet --threads 2 --deadlock-detection stuck --output "$build/$model.c" "$here/$model.m" &&
    cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread
  if [ $? -ne 0 ]; then
    echo "$model: FAIL, does not build"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout 300 "$build/$model" >"$log" 2>&1
  result=$?
  seconds=$(($(date +%s) - start))

  # an unreached cover point is reported as an error, so a vacuous run fails too
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* rules fired.*/\1/p' "$log")
  if [ $result -eq 124 ]; then
    echo "$model: FAIL, time-out after 300 s"
    status=1
  elif [ $result -ne 0 ] || ! grep -q "No error found" "$log" || [ -z "$states" ]; then
    echo "$model: FAIL, exit $result, see $log"
    status=1
  else
    echo "$model: pass, $states states, $seconds s"
  fi
done
exit $status
