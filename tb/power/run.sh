#!/bin/sh
# usage: tb/power/run.sh rtl|gate|windows|dump
set -u
cd "$(dirname "$0")/../.." || exit 1

if [ $# -ne 1 ]; then
  echo "usage: tb/power/run.sh rtl|gate|windows|dump" >&2
  exit 2
fi
step=$1
build=${POWER_BUILD:-build/power}
jobs=${POWER_JOBS:-4}
period_ns=0.714

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

seconds() {
  echo "$(date +%s.%N) - $1" | bc | cut -c1-7
}

rtl_files="rtl/pvb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/pvb_pkg.sv$' | tr '\n' ' ')"
bench_files="tb/pvb_tb_pkg.sv tb/pvb_stream_source.sv tb/pvb_stream_sink.sv tb/pvb_port_checks.sv tb/pvb_tb.sv"
sram_models="tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv"

# both models share the harness, which dumps the nets of each window it is given
build_model() {
  folder=$1
  shift
  rm -rf "$folder/obj"
  mkdir -p "$folder"
  start=$(date +%s.%N)
  # shellcheck disable=SC2068
  if ! verilator --cc --exe --build --timing --trace --trace-underscore -j "$jobs" --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Itb --top-module pvb_tb -Mdir "$folder/obj" tb/power/trace.vlt $@ \
      tb/power/power_main.cpp > "$folder/build.log" 2>&1; then
    grep -E '%Error' "$folder/build.log" | head -20
    fail "build failed, see $folder/build.log"
  fi
  echo "build: $(seconds "$start") s"
}

figure() {
  value=$(grep -E "^FIGURE $1 " "$2" | awk '{print $3}')
  [ -n "$value" ] || fail "no FIGURE $1 in $2"
  echo "$value"
}

# a window in whole picoseconds, from two times in ns
window_ps() {
  echo "$1 $2" | awk '{ printf "%.0f %.0f\n", $1 * 1000, $2 * 1000 }'
}

bench_passed() {
  last=$(grep -v -E '^- |^ *$' "$1" | tail -1)
  [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|POWER ERROR' "$1"
}

case $step in
  rtl)
    build_model "$build/rtl" $rtl_files $sram_models tb/models/ICGx1_ASAP7_75t_R.sv $bench_files
    ;;

  gate)
    # The copies of the netlists that the simulator and the power analysis read leave out fillers and taps,
    # which have no function and no Liberty view.
    top_netlist=${TOP_NETLIST:-build/pvb/final.v}
    bank_netlist=${BANK_NETLIST:-build/pvb_bank/final.v}
    [ -s "$top_netlist" ] || fail "no top netlist $top_netlist"
    [ -s "$bank_netlist" ] || fail "no partition netlist $bank_netlist"
    mkdir -p "$build/netlist"
    grep -v -E '^\s*(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$' "$top_netlist" > "$build/netlist/pvb.v"
    grep -v -E '^\s*(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$' "$bank_netlist" > "$build/netlist/pvb_bank.v"
    grep -q '^module pvb ' "$build/netlist/pvb.v" || fail "$top_netlist holds no module pvb"
    grep -q '^module pvb_bank ' "$build/netlist/pvb_bank.v" || fail "$bank_netlist holds no module pvb_bank"
    python3 tb/power/cells.py --out "$build/netlist/cells.v" "$build/netlist/pvb.v" "$build/netlist/pvb_bank.v" \
      || fail "no cell models"
    build_model "$build/gate" --x-initial unique --x-assign unique "$build/netlist/cells.v" tb/scan/scan_flop.sv \
      $sram_models "$build/netlist/pvb_bank.v" "$build/netlist/pvb.v" rtl/pvb_pkg.sv $bench_files
    ;;

  windows)
    # The workload on the RTL gives the windows; the netlist must then repeat its figures exactly.
    [ -x "$build/rtl/obj/Vpvb_tb" ] || fail "no RTL model; run the rtl step first"
    log=$build/rtl/workload.log
    start=$(date +%s.%N)
    "$build/rtl/obj/Vpvb_tb" +test=workload "+period_ns=$period_ns" > "$log" 2>&1
    echo "RTL workload: $(seconds "$start") s"
    bench_passed "$log" || fail "the workload fails on the RTL, see $log"
    full=${POWER_FULL_WINDOW_NS:-"$(figure full_start_ns "$log") $(figure full_end_ns "$log")"}
    idle=${POWER_IDLE_WINDOW_NS:-"$(figure idle_start_ns "$log") $(figure idle_end_ns "$log")"}
    [ "$(echo "$full" | wc -w)" -eq 2 ] || fail "full window '$full' is not two times"
    [ "$(echo "$idle" | wc -w)" -eq 2 ] || fail "idle window '$idle' is not two times"
    set -- $(window_ps $full) $(window_ps $idle)
    [ "$2" -gt "$1" ] || fail "full window is empty ($1 to $2 ps)"
    [ "$4" -gt "$3" ] || fail "idle window is empty ($3 to $4 ps)"
    [ "$3" -ge "$2" ] || fail "idle window starts before the full window ends"
    {
      echo "full $1 $2 $build/full.vcd"
      echo "idle $3 $4 $build/idle.vcd"
    } > "$build/windows.txt"
    cat "$build/windows.txt"
    ;;

  dump)
    [ -x "$build/gate/obj/Vpvb_tb" ] || fail "no netlist model; run the gate step first"
    [ -s "$build/windows.txt" ] || fail "no window list; run the windows step first"
    arguments=$(awk '{ printf "+window=%s:%s:%s:%s ", $1, $2, $3, $4 }' "$build/windows.txt")
    log=$build/gate/workload.log
    rm -f "$build/full.vcd" "$build/idle.vcd" "$build/dumps.txt"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/gate/obj/Vpvb_tb" +test=workload "+period_ns=$period_ns" +verilator+rand+reset+2 $arguments > "$log" 2>&1
    code=$?
    echo "netlist workload: $(seconds "$start") s"
    grep -E '^(POWER|FIGURE|BENCH)' "$log"
    [ $code -eq 0 ] || fail "the netlist run exited $code, see $log"
    bench_passed "$log" || fail "the workload fails on the netlists, see $log"
    grep '^FIGURE ' "$build/rtl/workload.log" > "$build/rtl/figures.txt"
    grep '^FIGURE ' "$log" > "$build/gate/figures.txt"
    cmp -s "$build/rtl/figures.txt" "$build/gate/figures.txt" \
      || fail "the netlists give other figures than the RTL: $(diff "$build/rtl/figures.txt" "$build/gate/figures.txt" | tr '\n' ' ')"
    # each dump spans from the first time step at or after its window's start to the first at or after its end
    while read -r name from_ps until_ps dump; do
      opened=$(sed -n "s/^POWER WINDOW $name opened at \([0-9]*\) ps$/\1/p" "$log")
      closed=$(sed -n "s/^POWER WINDOW $name closed at \([0-9]*\) ps$/\1/p" "$log")
      [ -n "$opened" ] && [ -n "$closed" ] || fail "window $name ($from_ps to $until_ps ps) was not dumped"
      [ -s "$dump" ] || fail "no dump $dump"
      echo "$name $opened $closed $dump" >> "$build/dumps.txt"
      echo "$name: $opened to $closed ps, $(du -h "$dump" | cut -f1) $dump"
    done < "$build/windows.txt"
    ;;

  *)
    echo "usage: tb/power/run.sh rtl|gate|windows|dump" >&2
    exit 2
    ;;
esac
