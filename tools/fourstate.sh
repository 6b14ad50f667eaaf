#!/bin/sh
# Usage: tools/fourstate.sh [RTL_DIR [BENCH_DIR]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
bench=${2:-$root}
work=${FOURSTATE_WORK:-/var/cache/rxe/fourstate}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "FOURSTATE FAIL: $1"
  exit 1
}

command -v poppy >/dev/null 2>&1 || fail "poppy not found"
mkdir -p "$work" || fail "cannot create $work"

# file list: kit models, RTL, reference model and testbench
list=$work/files.f
{
  echo "+define+FUNCTIONAL"
  for macro in 512x64 256x32 64x64; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  ls "$rtl"/*.sv
  echo "$bench/model/rxe_model_pkg.sv"
  echo "$bench/tb/rxe_tb.sv"
} > "$list" || fail "cannot write $list"
for file in $(grep -v '^+' "$list"); do
  [ -f "$file" ] || fail "missing $file"
done
[ -f "$rtl/rxe.sv" ] || fail "no top level in $rtl"

# the run must end with the bench's own verdict
log=$work/xcheck.log
timeout 900 poppy sim -f "$list" --top rxe_tb --threads 2 --cache "$work/cache" +test=xcheck > "$log" 2>&1
status=$?
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
  grep -E "ERROR|error" "$log" | head -n 20
  fail "exit status $status, last line '$last' (log $log)"
fi
echo "FOURSTATE PASS"
