#!/bin/bash
# Scan shift simulation through every chain

# Usage: scan_flush.sh --top MODULE --chains COUNT --out DIR [--map FILE] [--longest N] NETLIST...
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
top=""
chains=""
out=""
map=""
longest=""
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --map) map=$2; shift 2 ;;
    --longest) longest=$2; shift 2 ;;
    *) netlists+=("$1"); shift ;;
  esac
done

fail() {
  echo "scan flush: $*"
  echo "FAIL scan flush of ${top:-nothing}"
  exit 1
}

# Check the inputs and tools
[ -n "$top" ] && [ -n "$chains" ] && [ -n "$out" ] && [ ${#netlists[@]} -gt 0 ] \
  || fail "usage: scan_flush.sh --top MODULE --chains COUNT --out DIR [--map FILE] [--longest N] NETLIST..."
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist at $netlist"
done
[ -z "$map" ] || [ -f "$map" ] || fail "no chain map at $map"
command -v poppy > /dev/null || fail "the simulator poppy is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
# The top's FIFO, where it is another SRAM
fifo=${TOP_FIFO_MACRO:-RM_IHPSG13_2P_256x32_c2_bm_bist}
[ "$fifo" = RM_IHPSG13_2P_256x32_c2_bm_bist ] || models+=("$kit/sg13g2_sram/verilog/$fifo.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no cell model at $model (is PDK_ROOT set?)"
done
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s%N)

# Trace the chains and write the bench's headers, from the map if one is given
echo "scan flush: tracing $chains chains of $top in ${netlists[*]}"
options=()
[ -z "$map" ] || options+=(--map "$map")
[ -z "$longest" ] || options+=(--longest "$longest")
python3 "$root/tests/scan/chains.py" --top "$top" --chains "$chains" --bench "$out" "${options[@]}" "${netlists[@]}" \
  | tee "$out/chains.log"
traced=${PIPESTATUS[0]}
if [ -n "$map" ] && [ "$traced" -eq 3 ]; then
  echo "scan flush: the map differs from the trace, shifting with the map all the same"
elif [ "$traced" -ne 0 ]; then
  reason="the chains of $top do not trace"
  [ -z "$longest" ] || reason="$reason, or one is longer than $longest flops"
  [ -z "$map" ] || reason="$reason, or the map $map cannot be read"
  fail "$reason"
fi

# Shift through every chain in the four-state simulator
{
  for model in "${models[@]}"; do
    echo "-v $model"
  done
  echo "+incdir+$out"
  printf '%s\n' "${netlists[@]}"
  echo "$root/tests/scan/scan_flush_tb.sv"
} > "$out/files.f"
echo "scan flush: simulating in poppy, log in $out/sim.log"
timeout 900 poppy sim -f "$out/files.f" -nospecify --timescale 1ns/1ps --top scan_flush_tb 2>&1 \
  | tee "$out/sim.log" | grep --line-buffered -E "^scan flush:|ERROR|error:"
status=${PIPESTATUS[0]}
seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')
[ "$status" -ne 124 ] || fail "the simulation timed out after 900 s"
grep -q "^scan flush: every chain shifted" "$out/sim.log" || fail "the pattern did not come through (exit $status)"
if [ -n "$map" ]; then
  grep -q "^scan flush: map: every mapped flop held" "$out/sim.log" \
    || fail "the flops did not hold the bits that the map $map predicts"
fi
[ "$status" -eq 0 ] || fail "the simulator ended with exit $status"
[ "$traced" -eq 0 ] || fail "the map $map differs from the trace of $top"
summary=$(grep "^chains: $chains chains" "$out/chains.log")
if [ -n "$map" ]; then
  echo "PASS scan flush of $top with the map $map: ${summary#chains: }, traced and shifted in $seconds s"
else
  echo "PASS scan flush of $top: ${summary#chains: }, traced and shifted in $seconds s"
fi
