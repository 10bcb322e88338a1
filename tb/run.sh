#!/bin/sh
# usage: tb/run.sh FOLDER [PLUSARGS ...]
# Builds the testbench once into build/tb/FOLDER and runs each plusargs entry (every run of the
# bench when none is given). Exits 1 unless every run ends with BENCH PASS.
set -u
cd "$(dirname "$0")/.." || exit 1

if [ $# -lt 1 ]; then
  echo "usage: tb/run.sh FOLDER [PLUSARGS ...]" >&2
  exit 2
fi
folder="build/tb/$1"
shift

# design sources, the kit stand-ins, then the bench
rtl_files=${RTL_FILES:-"rtl/pvb_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/pvb_pkg.sv$' | tr '\n' ' ')"}
model_files="tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv"
bench_files="tb/pvb_tb_pkg.sv tb/pvb_stream_source.sv tb/pvb_stream_sink.sv tb/pvb_port_checks.sv tb/pvb_tb.sv tb/pvb_tb_state.sv"
period_ns=0.714

# reuse compiled objects across builds when ccache is installed
if [ -z "${OBJCACHE:-}" ] && command -v ccache > /dev/null; then
  export OBJCACHE=ccache
fi

mkdir -p "$folder"
start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb \
    --top-module pvb_tb -Mdir "$folder/obj" $rtl_files $model_files $bench_files > "$folder/build.log" 2>&1; then
  grep -E '%Error' "$folder/build.log" | head -20
  echo "build failed, see $folder/build.log"
  exit 1
fi
echo "build: $(echo "$(date +%s.%N) - $start" | bc | cut -c1-6) s"

if [ $# -eq 0 ]; then
  set -- "+test=workload" "+test=cases" "+test=random +seed=1" "+test=random +seed=2" "+test=voxel" \
    "+test=ports" "+test=devox" "+test=uniform" "+test=ahb" "+test=reset_traffic" "+test=reset_handshake" \
    "+test=reset_both +seed=3 +verilator+rand+reset+2" "+test=reset_power +seed=4 +verilator+rand+reset+2" \
    "+test=reset_data_phase +seed=5" "+test=config_behind_cmd +seed=6"
fi

failed=0
total=0
for entry in "$@"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$folder/$(echo "$name" | tr '=,+' '__-').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$folder/obj/Vpvb_tb" $entry "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -E '^- |^ *$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-52s %s %7.2f s\n' "$name" "$verdict" "$seconds"
  grep -E '^FIGURE ' "$log" | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    grep -E 'BENCH ERROR|%Error|BENCH FAIL' "$log" | head -5 | cut -c1-300 | sed 's/^/    /'
  fi
done
printf 'total %.2f s, %d of %d runs failed\n' "$total" "$failed" "$#"
[ "$failed" -eq 0 ]
