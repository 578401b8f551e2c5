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
for model in sram_messages sram_pipeline sram_pipeline_stop; do
  log=$build/$model.log
  source=$here/$model.m
  rm -f "$build/$model" "$build/$model.c" "$log"

  # the stop configuration, whose only resets are those of a stopped pass
  if [ $model = sram_pipeline_stop ]; then
    source=$build/$model.m
    sed -e 's/^  RESETS: 1;$/  RESETS: 0;/' -e 's/^  ABORTS: 1;$/  ABORTS: 0;/' -e 's/^  STOPS: 0;$/  STOPS: 1;/' \
      "$here/sram_pipeline.m" >"$source"
    if [ "$(grep -c -e '^  RESETS: 0;$' -e '^  ABORTS: 0;$' -e '^  STOPS: 1;$' "$source")" -ne 3 ]; then
      echo "$model: FAIL, budget constants not found in sram_pipeline.m"
      status=1
      continue
    fi
  fi

  rumur --quiet --threads 2 --deadlock-detection stuck --output "$build/$model.c" "$source" &&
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
