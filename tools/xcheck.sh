#!/bin/bash
# Four-state check of the control outputs

# Usage: xcheck.sh --out DIR [--rtl DIR] [--case DIR] [--partition NETLIST [--top-netlist NETLIST]]
# The files of a case folder stand in for the RTL files of the same name.
# --rtl reads the RTL from another folder, such as a patched copy of rtl/.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
# File list, which a derivative with other RTL files names
list=${XCHECK_LIST:-tests/xcheck.f}
out=""
rtl_dir=""
case_dir=""
partition=""
top_netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --rtl) rtl_dir=$2; shift 2 ;;
    --case) case_dir=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    *) echo "xcheck: unknown argument $1"; echo "FAIL xcheck"; exit 1 ;;
  esac
done

fail() {
  echo "xcheck: $*"
  echo "FAIL xcheck"
  exit 1
}

# Check the inputs and tools
[ -n "$out" ] || fail "usage: xcheck.sh --out DIR [--rtl DIR] [--case DIR] [--partition NETLIST [--top-netlist NETLIST]]"
rtl=$root/rtl
if [ -n "$rtl_dir" ]; then
  rtl=$(cd "$rtl_dir" 2> /dev/null && pwd) || fail "no RTL folder at $rtl_dir"
fi
command -v poppy > /dev/null || fail "the simulator poppy is not installed"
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
if [ -n "$case_dir" ]; then
  ls "$case_dir"/*.sv > /dev/null 2>&1 || fail "no RTL file in the case folder $case_dir"
  for file in "$case_dir"/*.sv; do
    [ -f "$rtl/$(basename "$file")" ] || fail "$file takes the place of no RTL file"
  done
fi
while read -r file; do
  if [ "${file#rtl/}" != "$file" ]; then
    [ -f "$rtl/${file#rtl/}" ] || fail "no file ${file#rtl/} in the RTL folder $rtl"
  fi
done < "$root/$list"
for file in "$rtl"/*.sv; do
  grep -qx "rtl/$(basename "$file")" "$root/$list" || fail "$file is not in the file list $list"
done
if [ -n "$partition" ]; then
  [ -f "$partition" ] || fail "no partition netlist at $partition"
fi
if [ -n "$top_netlist" ]; then
  [ -n "$partition" ] || fail "a top netlist needs the partition netlist too"
  [ -f "$top_netlist" ] || fail "no top netlist at $top_netlist"
fi
rm -rf "$out"
mkdir -p "$out"

# List the sources, with the case's files and the netlist in place
while read -r file; do
  name=$(basename "$file")
  if [ -n "$top_netlist" ] && [ "${file#rtl/}" != "$file" ]; then
    [ "$name" = quartz_acq.sv ] && printf '%s\n' "$top_netlist" "$partition"
  elif [ -n "$partition" ] && [ "$name" = acq_channel.sv ]; then
    echo "$partition"
  elif [ -n "$case_dir" ] && [ -f "$case_dir/$name" ]; then
    echo "$case_dir/$name"
    echo "xcheck: $case_dir/$name in place of $file" >&2
  elif [ "${file#rtl/}" != "$file" ]; then
    echo "$rtl/${file#rtl/}"
  else
    echo "$root/$file"
  fi
done < "$root/$list" > "$out/files.f"
for model in "${models[@]}"; do
  echo "-v $model" >> "$out/files.f"
done

# Run the bench in poppy
if [ -n "$top_netlist" ]; then
  what="the top netlist $top_netlist with the partition netlist $partition"
else
  what="the top RTL${rtl_dir:+ in $rtl_dir}${partition:+ with the partition netlist $partition}${case_dir:+ with the case $case_dir}"
fi
echo "xcheck: simulating $what, log in $out/sim.log"
start=$(date +%s%N)
timeout 600 poppy sim -f "$out/files.f" -nospecify --timescale 1ns/1ps --top xcheck_tb 2>&1 \
  | tee "$out/sim.log" | grep --line-buffered -E "^xcheck:|ERROR|error:"
status=${PIPESTATUS[0]}
seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')

# Judge the run from its summary and exit status
[ "$status" -ne 124 ] || fail "the simulation timed out after 600 s"
summary=$(grep "^xcheck: [0-9]* samples of the control outputs" "$out/sim.log")
[ -n "$summary" ] || fail "the simulation ended without its summary (exit $status)"
[ "$status" -eq 0 ] || fail "the simulator ended with exit $status"
echo "PASS xcheck on $what: ${summary#xcheck: }, in $seconds s"
