#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb
kit=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog
mkdir -p "$out/logs"

# FILE LIST
# The SRAM macros run on the bench's own models, which take injected faults.
python3 -c 'import json; print("\n".join(json.load(open("designs/gemm_unit.json"))["files"]))' > "$out/gemm_tb.f"
cat >> "$out/gemm_tb.f" <<LIST
-v $kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/gemm_ports.sv
tb/gemm_fault_pkg.sv
tb/gemm_sram_models.sv
tb/gemm_model_pkg.sv
tb/gemm_bench_pkg.sv
tb/gemm_test_pkg.sv
tb/gemm_tb.sv
LIST

# BUILD
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module gemm_tb \
  -Mdir "$out/obj" -f "$out/gemm_tb.f" > "$out/logs/build.log" 2>&1 \
  || { tail -20 "$out/logs/build.log"; exit 1; }

# RUNS
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(grep -v '^\s*$' tb/runs.txt)
fi
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/Vgemm_tb" $run +period_ns=0.68 > "$out/logs/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/logs/$name.log" | tail -1 || true)
  printf '%-28s %-11s %6.1f s\n' "$name" "${verdict:-no verdict}" "$seconds"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
