#!/usr/bin/env bash
# Four-state reset check of tex_l1 on its gate-level netlists, in Icarus Verilog
set -euo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: $0 OUT TOP_NETLIST BANK_NETLIST [plusargs...]" >&2
  exit 2
fi
out=$1
top_netlist=$2
bank_netlist=$3
shift 3
root=$(cd "$(dirname "$0")/../.." && pwd)
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
time_limit=${XCHECK_TIMEOUT:-1800}

fail() {
  echo "xcheck: FAILED: $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "no $tool on this machine"
done
bench=(
  "$root/tb/tex_fault_pkg.sv"
  "$root/tb/models/fakeram7_64x256.sv"
  "$root/tb/models/fakeram7_64x28.sv"
  "$root/tb/models/fakeregfile_64x64.sv"
  "$root/tb/models/fakeregfile_128x64.sv"
  "$root/tb/xcheck/tex_l1_xcheck_tb.sv"
)
for file in "$top_netlist" "$bank_netlist" "${bench[@]}"; do
  [[ -f $file && -r $file ]] || fail "missing $file"
done

# Cell models
# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same logic under other names, so each model is copied once a flavour.
# The sequential cells take their inputs through the delayed copies that
# their timing checks make, which Icarus 12 leaves undriven, so the copies
# use the pins themselves. Every flop and latch gets 10 ps from clock to
# output: with zero delay, a flop behind a clock gate sees its clock a few
# delta cycles late and takes data launched on the same edge.
mkdir -p "$out/cells"
cells=()
for model in AO INVBUF OA SEQ SIMPLE; do
  source_model=$(ls "$kit_models"/asap7sc7p5t_${model}_RVT_TT_*.v 2> /dev/null | head -1)
  [[ -n $source_model ]] || fail "no kit model of the $model cells in $kit_models"
  for flavour in R L SL; do
    copy="$out/cells/${model}_$flavour.v"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e '/^\s*[a-z_0-9]\+ (/s/\bdelayed_\([A-Z]\+\)\b/\1/g' \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.01 (\2, int_fwire_\3);/' \
        "$source_model" > "$copy"
    cells+=("$copy")
  done
done
grep -q 'buf #0.01 (QN, int_fwire_IQN)' "$out/cells/SEQ_R.v" || fail "flop delay not applied to the kit models"
grep -q 'altos_dff (int_fwire_IQN, notifier, CLK, int_fwire_d, xcr_0)' "$out/cells/SEQ_R.v" ||
  fail "flop clock not taken from its pin in the kit models"

# Build and run
echo "xcheck: $top_netlist with $bank_netlist as tex_bank, $(iverilog -V 2>&1 | head -1)"
started=$(date +%s)
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s tex_l1_xcheck_tb \
    "${cells[@]}" "$bank_netlist" "$top_netlist" "${bench[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  fail "iverilog could not build the bench (see $out/compile.log)"
fi
compiled=$(date +%s)
status=0
timeout "$time_limit" vvp -n "$out/xcheck.vvp" "$@" > "$out/sim.log" 2>&1 || status=$?
finished=$(date +%s)
grep '^XCHECK' "$out/sim.log" | head -60 || true
echo "xcheck: build $((compiled - started)) s, simulation $((finished - compiled)) s"

if [[ $status -eq 124 ]]; then
  fail "simulation stopped after $time_limit s"
fi
if [[ $status -ne 0 ]]; then
  fail "vvp exited with $status"
fi
if grep -q '^XCHECK FAIL' "$out/sim.log"; then
  fail "$(grep '^XCHECK FAIL' "$out/sim.log" | head -1)"
fi
if [[ "$(grep '^XCHECK' "$out/sim.log" | tail -1)" != "XCHECK PASS" ]]; then
  fail "the simulation did not reach its verdict"
fi
echo "xcheck: passed"
