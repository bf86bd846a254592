#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

# OPTIONS
break_chain=0
if [ "${1:-}" = "--break" ]; then
  break_chain=1
  shift
fi
db=${1:-}
[ -n "$db" ] || fail "usage: scripts/scan_flush.sh [--break] DATABASE [PARTITION_DATABASE ...]"
[ -f "$db" ] || fail "database $db not found"
shift
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
design=$(basename "$(dirname "$(dirname "$db")")")
name=${design}_$(basename "$db" .odb)
[ $break_chain -eq 1 ] && name=${name}_break
work=${CHECKS_DIR:-build/checks}/scan_flush/$name
rm -rf "$work"
mkdir -p "$work"

# PARTITIONS
# At the top, each partition's chains are traced in its own database first, and its netlist
# joins the simulation.
partition_chains=()
partition_netlists=()
for partition_db in "$@"; do
  [ -f "$partition_db" ] || fail "partition database $partition_db not found"
  partition=$(basename "$(dirname "$(dirname "$partition_db")")")
  partition_work=$work/$partition
  mkdir -p "$partition_work"
  DB=$partition_db WORK=$partition_work BREAK=0 openroad -no_init -no_splash -threads 2 -exit \
    scripts/scan_flush.tcl >"$partition_work/openroad.log" 2>&1
  status=$?
  grep -E "^(FAIL|note)" "$partition_work/openroad.log" | sed "s/^/$partition: /"
  [ $status -eq 0 ] || fail "$partition: chain trace failed, log in $partition_work/openroad.log"
  partition_chains+=("$partition=$partition_work/chains.txt")
  partition_netlists+=("$partition_work/simulation.v")
done

# CHAINS AND NETLIST
DB=$db WORK=$work BREAK=$break_chain PARTITION_CHAINS="${partition_chains[*]}" \
  openroad -no_init -no_splash -threads 2 -exit scripts/scan_flush.tcl >"$work/openroad.log" 2>&1
status=$?
grep -E "^(FAIL|note|break)" "$work/openroad.log"
grep -E "^\[ERROR" "$work/openroad.log"
[ $status -eq 0 ] || fail "chain trace failed, log in $work/openroad.log"
[ -s "$work/netlist.v" ] || fail "no netlist written"
chains=$(wc -l <"$work/chains.txt")
[ "$chains" -gt 0 ] || fail "no chains traced"
top=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$work/netlist.v" | head -n 1)
[ -n "$top" ] || fail "no module in $work/netlist.v"

# SIMULATION NETLIST
# The platform ships models of the RVT cells only. The other flavours have the same function,
# so they are simulated as their RVT twins. Scan flops go through scan_flush_flop.
for netlist in "$work/netlist.v" "${partition_netlists[@]/%simulation.v/netlist.v}"; do
  sed -E -e 's/\b(SDFHx([1-4]))_ASAP7_75t_(R|L|SL) /scan_flush_flop #(.DRIVE(\2)) /' \
    -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' \
    "$netlist" >"$(dirname "$netlist")/simulation.v"
done

# Verilator took over an hour on the flat top, four banks included, and five minutes on one
# bank, so each partition is verilated once, as a block of its own. The blocks are built one
# at a time: in parallel, make started each block's verilation twice into one folder, and
# the build failed on a half-written precompiled header. A block's outputs look to the top as
# if they depended on all its inputs, so the loops through the partitions (UNOPTFLAT) are
# waived there.
hierarchical=()
for netlist in "${partition_netlists[@]}"; do
  sed -i '0,/^endmodule/s//\/*verilator hier_block*\/\nendmodule/' "$netlist"
  hierarchical=(--hierarchical --build-jobs 1 -Wno-UNOPTFLAT)
done

# BUILD AND RUN
# Verilator is the default for speed, and Icarus (SIMULATOR=icarus) adds four-state values.
sources=(scripts/scan_flush.sv scripts/scan_flush_flop.sv "$work/simulation.v" "${partition_netlists[@]}"
  "$cells"/asap7sc7p5t_*.v "$cells/empty.v" tb/models/fakeram*.sv)
simulator=${SIMULATOR:-verilator}
if [ "$simulator" = verilator ]; then
  # Only the cell models' lint and ignored timing blocks are waived. The C++ is built without
  # optimisation, which halves the build and costs seconds in the run.
  if ! verilator --binary -j 4 "${hierarchical[@]}" --Mdir "$work/verilator" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --top-module scan_flush_tb -DDUT="$top" -DCHAINS="$chains" "${sources[@]}" >"$work/build.log" 2>&1; then
    grep -E "^%(Error|Warning)" "$work/build.log" | head -n 20
    fail "build failed, log in $work/build.log"
  fi
  if grep -q -E "^%(Error|Warning)" "$work/build.log"; then
    grep -E "^%(Error|Warning)" "$work/build.log" | head -n 20
    fail "unexpected build messages, log in $work/build.log"
  fi
  (cd "$work" && verilator/Vscan_flush_tb +chains=chains.txt) >"$work/run.log" 2>&1
  status=$?
  noise="^- "
elif [ "$simulator" = icarus ]; then
  # Icarus skips the cells' timing paths with ifnone and says so. Nothing else is expected.
  if ! iverilog -g2012 -s scan_flush_tb -DDUT="$top" -DCHAINS="$chains" -o "$work/scan_flush.vvp" \
      "${sources[@]}" >"$work/build.log" 2>&1; then
    cat "$work/build.log"
    fail "build failed, log in $work/build.log"
  fi
  if grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/build.log" | grep -q .; then
    grep -v "sorry: ifnone" "$work/build.log" | head -n 20
    fail "unexpected build messages, log in $work/build.log"
  fi
  (cd "$work" && vvp -n scan_flush.vvp +chains=chains.txt) >"$work/run.log" 2>&1
  status=$?
  noise="\$finish called"
else
  fail "unknown simulator $simulator"
fi

# VERDICT
grep -v "$noise" "$work/run.log"
passed=$(grep -c "^chain [0-9]*: length [1-9][0-9]*, .*, pass$" "$work/run.log")
verdict=$(grep -v "$noise" "$work/run.log" | tail -n 1)
if [ $status -eq 0 ] && [ "$verdict" = PASS ] && [ "$passed" -eq "$chains" ]; then
  exit 0
fi
[ "$verdict" = FAIL ] || echo FAIL
exit 1
