#!/bin/sh
# usage: tb/scan/run.sh bank|top
# Shifts patterns through every scan chain of the routed partition (bank) or of the placed top with
# its partitions from their routed netlist (top), in shift mode, and exits 1 unless each scan_out
# shows its pattern exactly one traced chain length later. The top's netlist is written from its
# database by PNR (make passes it), or given as TOP_NETLIST.
set -u
cd "$(dirname "$0")/../.." || exit 1

if [ $# -ne 1 ] || { [ "$1" != bank ] && [ "$1" != top ]; }; then
  echo "usage: tb/scan/run.sh bank|top" >&2
  exit 2
fi
level=$1
folder=${SCAN_BUILD:-build/scan}/$level
bank_netlist=${BANK_NETLIST:-build/pvb_bank/final.v}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models="tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv"
rm -rf "$folder"
mkdir -p "$folder"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

seconds() {
  echo "$(date +%s.%N) - $1" | bc | cut -c1-6
}

# scan flop model against the kit's own
iverilog -g2012 -o "$folder/flop_check" -s scan_flop_check "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/scan/scan_flop.sv tb/scan/scan_flop_check.sv > "$folder/flop_check.log" 2>&1 \
  || fail "scan flop check did not build, see $folder/flop_check.log"
vvp -n "$folder/flop_check" >> "$folder/flop_check.log" 2>&1 || fail "scan flop model differs from the kit's, see $folder/flop_check.log"
grep -q '^SCAN FLOP PASS$' "$folder/flop_check.log" || fail "scan flop check gave no verdict"

# netlists
[ -f "$bank_netlist" ] || fail "no partition netlist $bank_netlist"
if [ "$level" = top ]; then
  netlist=${TOP_NETLIST:-}
  if [ -z "$netlist" ]; then
    database=${TOP_DB:-build/pvb/5_3_placed.odb}
    [ -f "$database" ] || fail "no top database $database"
    [ -n "${PNR:-}" ] || fail "PNR is not set; run through make or give TOP_NETLIST"
    netlist=$folder/pvb.v
    SCAN_DB=$database SCAN_NETLIST=$netlist "$PNR" -exit -no_splash -threads 1 tb/scan/write_netlist.tcl \
      > "$folder/netlist.log" 2>&1 || fail "top netlist not written, see $folder/netlist.log"
  fi
  [ -f "$netlist" ] || fail "no top netlist $netlist"
  netlists="$bank_netlist $netlist"
  top=scan_top_tb
  hierarchy="--hierarchical tb/scan/scan_top.vlt"
else
  netlists=$bank_netlist
  top=scan_bank_tb
  hierarchy=
fi

# chains traced in the netlist, and the cell models that it uses
start=$(date +%s.%N)
if [ "$level" = top ]; then
  python3 tb/scan/chains.py --level top --netlist "$netlist" --bank-netlist "$bank_netlist" --out "$folder" > "$folder/trace.log" 2>&1
else
  python3 tb/scan/chains.py --level bank --netlist "$bank_netlist" --out "$folder" > "$folder/trace.log" 2>&1
fi
code=$?
cat "$folder/trace.log"
[ $code -eq 0 ] || fail "chains not traced"
echo "trace: $(seconds "$start") s"

# build
start=$(date +%s.%N)
jobs=${SCAN_JOBS:-4}
sources="$folder/cells.v $models $netlists tb/scan/scan_flop.sv tb/scan/scan_shift_bench.sv tb/scan/$top.sv"
if [ -z "$hierarchy" ]; then
  # shellcheck disable=SC2086
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module $top \
    -Mdir "$folder/obj" $sources > "$folder/build.log" 2>&1 \
    || { grep -E '%Error' "$folder/build.log" | head -20; fail "build failed, see $folder/build.log"; }
else
  # Verilator's makefile for a hierarchical build names the partition's wrapper and its makefile
  # as two targets of one rule, so a parallel make can verilate the partition twice at once into
  # the same folder and link objects of one run with headers of the other. The partition is
  # therefore verilated by a make of its own, one job, and the rest is built in parallel.
  # shellcheck disable=SC2086
  { verilator --cc --exe --main --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module $top \
      $hierarchy -Mdir "$folder/obj" $sources \
    && make -C "$folder/obj" -f "V${top}_hier.mk" Vpvb_bank/Vpvb_bank.mk \
    && make -C "$folder/obj" -j "$jobs" -f "V${top}_hier.mk" hier_build; } > "$folder/build.log" 2>&1 \
    || { grep -E '%Error|Error [0-9]|undefined reference' "$folder/build.log" | head -20; fail "build failed, see $folder/build.log"; }
  [ "$(grep -c -- "-f .*Vpvb_bank__hierMkArgs.f" "$folder/build.log")" -eq 1 ] \
    || fail "the partition was not verilated exactly once, see $folder/build.log"
fi
[ -x "$folder/obj/V$top" ] || fail "no simulator $folder/obj/V$top, see $folder/build.log"
echo "build: $(seconds "$start") s"

# shift
start=$(date +%s.%N)
"$folder/obj/V$top" "+chains=$folder/chains.txt" +verilator+rand+reset+2 > "$folder/shift.log" 2>&1
code=$?
echo "shift: $(seconds "$start") s"
grep -E '^(CHAIN|SCAN MISMATCH|[0-9]+ cycles)' "$folder/shift.log"
if [ $code -ne 0 ] || grep -q -E '%Error|SCAN FAIL|SCAN ERROR' "$folder/shift.log" || ! grep -q '^SCAN PASS$' "$folder/shift.log"; then
  fail "$level chains, see $folder/shift.log"
fi
echo "SCAN PASS: $level"
