#!/bin/bash
# Flat timing check against bad inputs
set -euo pipefail
build=${BUILD:-build}
scratch=$build/flat_timing_self_test
rm -rf "$scratch"
tile_spef=$build/aca_tile/6_final.spef

# Link every level's final views into a case folder, less the tile's SPEF
link_case() {
  local case_dir=$scratch/$1
  for level in aca_tile aca_frontend aca_top; do
    mkdir -p "$case_dir/$level"
    for file in 6_final.v 6_final.spef; do
      test -f "$build/$level/$file" || { echo "self-test: FAIL, missing $build/$level/$file"; exit 1; }
      [[ $level/$file == aca_tile/6_final.spef ]] && continue
      ln -s "$(realpath "$build/$level/$file")" "$case_dir/$level/$file"
    done
  done
}

# Run the flat check on a case, which must fail
run_case() {
  local case_dir=$scratch/$1
  echo "self-test: running the flat check on case $1"
  if BUILD=$case_dir MODE=func CORNER=SS timeout 1200 sta -no_init -exit scripts/flat_timing.tcl \
      > "$case_dir/run.log" 2>&1; then
    echo "self-test: FAIL, the flat check passed on case $1"
    exit 1
  fi
}

# Expect a line in a case's log, or stop
expect_line() {
  local case_dir=$scratch/$1 pattern=$2
  local line
  line=$(grep -E -m1 -- "$pattern" "$case_dir/run.log" || true)
  if [[ -z $line ]]; then
    echo "self-test: FAIL, case $1 stopped for another reason"
    tail -5 "$case_dir/run.log"
    exit 1
  fi
  echo "self-test: $line"
}

# Pick the nth tile net with a cell driver, a load, coupling capacitors and no port, as its SPEF index and driver
pick_net() {
  awk -v wanted="$1" '
    /^\*NAME_MAP/ {map = 1; next}
    /^\*PORTS/ {map = 0}
    map && NF == 2 {name[$1] = $2}
    /^\*D_NET/ {net = $2; driver = ""; loads = 0; port = 0; coupled = 0; section = ""; next}
    /^\*CONN/ {section = "conn"; next}
    /^\*CAP/ {section = "cap"; next}
    /^\*P / {port = 1}
    section == "conn" && /^\*I / && $3 == "O" {split($2, pin, ":"); driver = pin[1]}
    section == "conn" && /^\*I / && $3 == "I" {loads++}
    section == "cap" && NF == 4 {coupled++}
    /^\*RES/ && net != "" {
      if (!port && driver != "" && loads && coupled && ++count == wanted) {
        print net, name[driver]
        exit
      }
      net = ""
    }' "$tile_spef"
}

# Case scaled: the tile's capacitances twenty times too large, which must fail on setup and on nothing else
link_case scaled
echo "self-test: scaling the tile's capacitances by 20"
awk '/^\*CAP/ {cap = 1; print; next}
     /^\*(RES|END|CONN)/ {cap = 0}
     /^\*D_NET/ {$3 = $3 * 20}
     cap && NF >= 3 {$NF = $NF * 20}
     {print}' "$tile_spef" > "$scratch/scaled/aca_tile/6_final.spef"
run_case scaled
expect_line scaled '^flat: every loaded net carries its parasitics'
expect_line scaled '^flat: func SS setup -[0-9]'

# Case missing: one loaded tile net left out of the SPEF
link_case missing
read -r net driver < <(pick_net 1) || { echo "self-test: FAIL, no loaded net found in $tile_spef"; exit 1; }
driver=${driver//\\/}
echo "self-test: removing net $net, driven by $driver, from the tile's SPEF"
awk -v net="$net" '/^\*D_NET/ {skip = ($2 == net)}
     skip {if (/^\*END/) skip = 0; next}
     {print}' "$tile_spef" > "$scratch/missing/aca_tile/6_final.spef"
run_case missing
expect_line missing "^flat: 4 loaded drivers without parasitics: u_tile0/$(sed 's/[][\\.*^$(){}+?|]/\\&/g' <<< "$driver")/"

# Case uncoupled: one tile net read without its coupling capacitors
link_case uncoupled
read -r net driver < <(pick_net 2) || { echo "self-test: FAIL, no second loaded net found in $tile_spef"; exit 1; }
echo "self-test: removing the coupling capacitors of net $net from the tile's SPEF"
awk -v net="$net" '/^\*D_NET/ {inside = ($2 == net)}
     inside && /^\*CAP/ {cap = 1}
     inside && /^\*(RES|END)/ {cap = 0}
     inside && cap && NF == 4 {next}
     {print}' "$tile_spef" > "$scratch/uncoupled/aca_tile/6_final.spef"
run_case uncoupled
expect_line uncoupled '^flat: 4 nets whose capacitance differs from the SPEF: '

echo "self-test: PASS, the flat check caught every bad input"
