#!/bin/sh
# Usage: tools/fourstate_netlist.sh [NETLIST [BENCH_DIR]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/final/rxe.v}
bench=${2:-$root}
work=${FOURSTATE_WORK:-/var/cache/rxe/fourstate_netlist}
limit=${FOURSTATE_LIMIT_S:-600}
threads=${FOURSTATE_THREADS:-4}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "FOURSTATE NETLIST FAIL: $1"
  exit 1
}

command -v poppy >/dev/null 2>&1 || fail "poppy not found"
mkdir -p "$work" || fail "cannot create $work"

# file list: kit models, netlist, reference model and testbench
list=$work/files.f
{
  echo "+define+FUNCTIONAL"
  for macro in 512x64 256x32 64x64; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$netlist"
  echo "$bench/model/rxe_model_pkg.sv"
  echo "$bench/tb/rxe_tb.sv"
} > "$list" || fail "cannot write $list"
for file in $(grep -v '^+' "$list"); do
  [ -f "$file" ] || fail "missing $file"
done
grep -q '^module rxe ' "$netlist" || fail "no module rxe in $netlist"

# The run starts from unknown flops and SRAM words, so --x-initial stays off.
log=$work/xcheck.log
start=$(date +%s)
timeout "$limit" poppy sim -f "$list" -nospecify --top rxe_tb --threads "$threads" --build-threads "$threads" \
  --seed 1 --cache "$work/cache" +test=xcheck +frames > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# the run must end with the bench's own verdict
[ $status -eq 124 ] && fail "time limit of $limit s reached (log $log)"
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
  grep -E "ERROR|error" "$log" | head -n 20
  fail "exit status $status, last line '$last' (log $log)"
fi
grep -E '^test xcheck' "$log"
echo "FOURSTATE NETLIST PASS in $seconds s ($netlist)"
