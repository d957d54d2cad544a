#!/bin/bash
# Flat timing check against a bad input
set -euo pipefail
build=${BUILD:-build}
scratch=$build/flat_timing_self_test
rm -rf "$scratch"

# Link every level's final views, with the tile's capacitances twenty times too large
for level in aca_tile aca_frontend aca_top; do
  mkdir -p "$scratch/$level"
  for file in 6_final.v 6_final.spef; do
    test -f "$build/$level/$file" || { echo "self-test: FAIL, missing $build/$level/$file"; exit 1; }
    ln -s "$(realpath "$build/$level/$file")" "$scratch/$level/$file"
  done
done
echo "self-test: scaling the tile's capacitances by 20"
rm "$scratch/aca_tile/6_final.spef"
awk '/^\*CAP/ {cap = 1; print; next}
     /^\*(RES|END|CONN)/ {cap = 0}
     /^\*D_NET/ {$3 = $3 * 20}
     cap && NF >= 3 {$NF = $NF * 20}
     {print}' "$build/aca_tile/6_final.spef" > "$scratch/aca_tile/6_final.spef"

# Run the check, which must fail on setup and on nothing else
echo "self-test: running the flat check on the scaled parasitics"
if BUILD=$scratch MODE=func CORNER=SS sta -no_init -exit scripts/flat_timing.tcl > "$scratch/run.log" 2>&1; then
  echo "self-test: FAIL, the flat check passed on the bad input"
  exit 1
fi
summary=$(grep '^flat: func SS setup' "$scratch/run.log" || true)
echo "self-test: $summary"
if ! [[ $summary =~ setup\ -[0-9] ]]; then
  echo "self-test: FAIL, the flat check stopped for another reason"
  tail -5 "$scratch/run.log"
  exit 1
fi
echo "self-test: PASS, the flat check caught the bad input"
