#!/bin/sh
# usage: tools/bench_poppy.sh FOLDER [PLUSARGS ...]
# Runs the testbench in four states with poppy, once for each plusargs entry (every run of the
# bench when none is given), so that unknown values reach the bench's checks. Work goes into
# build/tb/FOLDER. Exits 1 unless every run ends with BENCH PASS.
set -u
cd "$(dirname "$0")/.." || exit 1

if [ $# -lt 1 ]; then
  echo "usage: tools/bench_poppy.sh FOLDER [PLUSARGS ...]" >&2
  exit 2
fi
folder="build/tb/$1"
shift
mkdir -p "$folder"

# same sources as tb/run.sh
{
  echo "--timescale 1ns/1ps"
  echo "-Itb"
  echo "rtl/pvb_pkg.sv"
  ls rtl/*.sv | grep -v '^rtl/pvb_pkg.sv$'
  echo "tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv" | tr ' ' '\n'
  echo "tb/pvb_tb_pkg.sv tb/pvb_stream_source.sv tb/pvb_stream_sink.sv tb/pvb_port_checks.sv tb/pvb_tb.sv" | tr ' ' '\n'
} > "$folder/files.f"

if [ $# -eq 0 ]; then
  set -- "+test=workload" "+test=cases" "+test=random +seed=1" "+test=random +seed=2" "+test=voxel" \
    "+test=ports" "+test=devox" "+test=uniform" "+test=ahb" "+test=reset_traffic" "+test=reset_handshake" \
    "+test=reset_both +seed=3" "+test=config_behind_cmd +seed=6"
fi

failed=0
for entry in "$@"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$folder/$(echo "$name" | tr '=,+' '__-').log"
  start=$(date +%s)
  # shellcheck disable=SC2086
  poppy sim -f "$folder/files.f" --top pvb_tb --threads 2 --build-threads 4 --cache "$folder/cache" \
    $entry +period_ns=0.714 > "$log" 2>&1
  code=$?
  last=$(grep -v -E '^ *$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^ERROR' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-40s %s %5d s\n' "$name" "$verdict" "$(($(date +%s) - start))"
  if [ "$verdict" = FAIL ]; then
    grep -E 'BENCH ERROR|^ERROR|BENCH FAIL' "$log" | head -5 | cut -c1-300 | sed 's/^/    /'
  fi
done
[ "$failed" -eq 0 ]
