#!/bin/sh
# usage: tools/netlist_poppy.sh [--broken] [PLUSARGS ...]
set -u
cd "$(dirname "$0")/.." || exit 1

folder=${GATE_BUILD:-build/gate4}
top_netlist=${TOP_NETLIST:-build/pvb/final.v}
bank_netlist=${BANK_NETLIST:-build/pvb_bank/final.v}
sim=${SIM:-poppy}
wall=${GATE_WALL:-600}
broken=0
if [ "${1:-}" = --broken ]; then
  broken=1
  folder=$folder/broken
  shift
fi

fail() {
  echo "GATE FAIL: $*"
  exit 1
}

command -v "$sim" > /dev/null || fail "no simulator $sim"
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$top_netlist" "$bank_netlist" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" rtl/pvb_pkg.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv; do
  [ -f "$file" ] || fail "missing $file"
done
kit_models=$(ls "$kit"/asap7sc7p5t_*_RVT_TT_*.v)
[ "$(echo "$kit_models" | wc -l)" -eq 5 ] || fail "expected five cell model files in $kit"
mkdir -p "$folder"

# netlists without filler and tap cells, which have no pins
strip_fillers() {
  LC_ALL=C grep -v -E '^ (FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$' "$1" > "$2"
  [ $? -le 1 ] || fail "could not copy $1"
  grep -q '^module ' "$2" || fail "no module in $1"
  if LC_ALL=C grep -q -E '(FILLER|TAPCELL|DECAP)' "$2"; then
    fail "filler or tap cells left in $2 in a form this script does not read"
  fi
}
strip_fillers "$top_netlist" "$folder/pvb.v"
strip_fillers "$bank_netlist" "$folder/pvb_bank.v"

# one open input on the driver of irq, for the check to catch
if [ "$broken" -eq 1 ]; then
  awk '
    NR > 1 {
      if ($0 ~ /^ +\.Y\(irq\)\);$/ && sub(/\.A\([^)]*\)/, ".A(broken_irq_input)", previous)) cut = 1
      print previous
    }
    { previous = $0 }
    END { print previous; exit cut ? 0 : 1 }' "$folder/pvb.v" > "$folder/pvb_broken.v" \
    || fail "no buffer drives irq in $top_netlist"
  mv "$folder/pvb_broken.v" "$folder/pvb.v"
fi

# The kit's models are those of the RVT cells; the L and SL cells get renamed copies, since the
# function is the same in every threshold flavor.
for flavor in L SL; do
  # shellcheck disable=SC2086
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavor/g" $kit_models
done > "$folder/flavors.v" || fail "could not write $folder/flavors.v"

# file list
{
  echo "--timescale 1ns/1ps"
  echo "-nospecify"
  echo "-Itb"
  echo "$kit_models"
  echo "$folder/flavors.v"
  echo "tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv" | tr ' ' '\n'
  echo "$folder/pvb_bank.v"
  echo "$folder/pvb.v"
  echo "rtl/pvb_pkg.sv"
  echo "tb/pvb_tb_pkg.sv tb/pvb_stream_source.sv tb/pvb_stream_sink.sv tb/pvb_port_checks.sv tb/pvb_tb.sv" | tr ' ' '\n'
  echo "tb/gate/pvb_gate_unknown_memory.sv tb/gate/pvb_gate_checks.sv tb/gate/pvb_gate_binds.sv" | tr ' ' '\n'
} > "$folder/files.f"

# runs: the shortest tests that move points on both ports and through devox
if [ $# -eq 0 ]; then
  if [ "$broken" -eq 1 ]; then
    set -- "+test=ports"
  else
    set -- "+test=ports" "+test=uniform" "+test=devox"
  fi
fi

failed=0
for entry in "$@"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$folder/$(echo "$name" | tr '=,+' '__-').log"
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout "$wall" "$sim" sim -f "$folder/files.f" --top pvb_tb --threads 3 --build-threads 3 --cache "$folder/cache" \
    $entry +period_ns=0.714 > "$log" 2>&1
  code=$?
  memories=$(grep -c '^GATE memory unknown: ' "$log")
  if [ $code -eq 0 ] && grep -q '^BENCH PASS$' "$log" && grep -q '^GATE CHECK PASS$' "$log" && [ "$memories" -eq 72 ] \
    && ! grep -q -E 'BENCH ERROR|BENCH FAIL|^ERROR|GATE CHECK FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-30s %s %5d s, exit %d\n' "$name" "$verdict" "$(($(date +%s) - start))" "$code"
  grep -E '^GATE (start|resets|checked|[0-9]+ edges|control)' "$log" | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    [ $code -eq 124 ] && echo "    time-out after $wall s"
    [ "$memories" -ne 72 ] && echo "    $memories of 72 memories started unknown"
    grep -E ': error: |BENCH ERROR|^ERROR|BENCH FAIL|BENCH PASS|GATE CHECK' "$log" | head -8 | cut -c1-300 | sed 's/^/    /'
    echo "    see $log"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "GATE FAIL: $failed of $# runs"
  exit 1
fi
echo "GATE PASS: $# runs"
