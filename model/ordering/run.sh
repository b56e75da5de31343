#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
models=$(cd "${1:-$here}" && pwd)
out=${2:-$here/../../build/ordering/run}
limit=300
threads=2

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL: rumur not found (apt package rumur)"
  exit 1
fi
mkdir -p "$out" || exit 1

status=0
for model in message cycle; do
  log=$out/$model.log
  if [ ! -f "$models/$model.m" ]; then
    echo "FAIL: $model: $models/$model.m missing"
    status=1
    continue
  fi

  # deadlock is checked by the liveness property, because the quiet end state has no move
  if ! rumur --quiet --threads $threads --deadlock-detection off --output "$out/$model.c" "$models/$model.m"; then
    echo "FAIL: $model: rumur could not translate the model"
    status=1
    continue
  fi
  if ! gcc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread; then
    echo "FAIL: $model: verifier did not compile"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout $limit "$out/$model" >"$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

  if [ $code -eq 124 ]; then
    echo "FAIL: $model: no result within $limit s"
    status=1
  elif [ $code -ne 0 ] || ! grep -q "No error found" "$log" || grep -q "not hit" "$log"; then
    echo "FAIL: $model: exit $code after $seconds s, see $log"
    grep -m 1 -A 2 "error trace for\|violated" "$log"
    grep "not hit" "$log"
    status=1
  else
    echo "PASS: $model: ${states:-?} states in $seconds s"
  fi
done
exit $status
