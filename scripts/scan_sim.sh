#!/usr/bin/env bash
# Scan shift simulation in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."
netlist="${1:-}"
limit="${2:-600}"
name=$(basename "${netlist:-none}" .v)
out=build/targets-scan-sim/$name
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"

# Print the verdict and stop
fail() {
  echo "TARGET scan-sim FAIL $*"
  exit 1
}

# Check the inputs and tools
command -v iverilog >/dev/null || fail "iverilog is missing"
command -v vvp >/dev/null || fail "vvp is missing"
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist ${netlist:-given, usage: scripts/scan_sim.sh NETLIST [seconds]}"
[ -n "${FLOW_HOME:-}" ] && [ -d "$cells" ] || fail "no cell models, FLOW_HOME is not set"
mkdir -p "$out/cells"

# Name the kit's cell models for the LVT and SLVT flavours that the netlist uses
# Flops and latches get 10 ps from clock to output. The clock tree has no delay in this simulation, so a flop
# whose clock passes more buffers than its neighbour's would otherwise capture the neighbour's new bit.
echo "scan_sim: preparing cell models"
found=0
for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
  base=$(basename "$model" .v)
  for vt in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
        "$model" > "$out/cells/${base}_$vt.v"
  done
  found=$((found + 1))
done
[ "$found" -ge 6 ] || fail "cell models missing in $cells"
delayed=$(grep -c 'buf #0.01' "$out/cells/asap7sc7p5t_SEQ_RVT_TT_220101_L.v" 2>/dev/null)
[ "${delayed:-0}" -ge 20 ] || fail "found no flop outputs to delay in the kit's sequential models"

# Count the scan flops and size the run
# Chains within 10% of each other are at most 1.11 times the mean, so 1.12 times and 128 bits more shift every
# bit of a good chain out and compare at least 128 of them.
scan_flops=$(grep -cE '^\s*SDFH[A-Za-z0-9]*_ASAP7_75t_S?L\s' "$netlist")
[ "$scan_flops" -ge 16 ] || fail "only $scan_flops scan flops in $netlist"
cycles=$((scan_flops * 112 / 1600 + 128))
echo "scan_sim: $scan_flops scan flops in $netlist, $cycles shift cycles"

# Compile the netlist with the macro models
echo "scan_sim: compiling"
if ! iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb "$netlist" "$out"/cells/*.v tb/models/fakeram*.v \
    tb/scan_shift_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  fail "compile, see $out/compile.log"
fi

# Shift and require the testbench's own verdict
echo "scan_sim: simulating, at most $limit s"
timeout "$limit" stdbuf -oL vvp -n "$out/scan.vvp" "+cycles=$cycles" "+scan_flops=$scan_flops" 2>&1 \
  | tee "$out/scan.log" | grep --line-buffered '^scan_sim:'
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "time-out after $limit s, see $out/scan.log"
verdict=$(grep '^TARGET scan-sim ' "$out/scan.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict (exit $status), see $out/scan.log"
echo "$verdict"
[ $status -eq 0 ] && [[ "$verdict" == "TARGET scan-sim PASS "* ]]
