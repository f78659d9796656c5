#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/tile_tb
kit=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out/logs"

# FILE AND RUN LISTS
# Both come from the design file and the tile's sign-off configuration, so
# that this script runs what sign-off runs.
python3 - "$out" "$kit" <<'LISTS'
import json, sys, tomllib
out, kit = sys.argv[1], sys.argv[2]
design = json.load(open("designs/gemm_tile.json"))
config = tomllib.load(open("signoff/gemm_tile.toml", "rb"))
bench = [entry for entry in config["extra_bench"] if entry["top"] == "gemm_tile_tb"][0]
with open(f"{out}/gemm_tile_tb.f", "w") as listing:
    listing.write("\n".join(design["files"] + [f"-v {kit}/asap7sc7p5t_SEQ_RVT_TT_220101.v"] + bench["files"]) + "\n")
with open(f"{out}/runs.txt", "w") as runs:
    runs.write("\n".join(bench["plusargs"]) + "\n")
LISTS

# BUILD
# TILE_SIMULATOR names another simulator's command, which takes the file
# list itself and runs in place of the Verilator build.
if [ -n "${TILE_SIMULATOR:-}" ]; then
  read -ra command <<< "$TILE_SIMULATOR"
  label=${TILE_LABEL:-sim}
else
  verilator --binary --timing --assert -j "${TILE_THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module gemm_tile_tb -Mdir "$out/obj" -f "$out/gemm_tile_tb.f" > "$out/logs/build.log" 2>&1 \
    || { tail -20 "$out/logs/build.log"; exit 1; }
  command=("$out/obj/Vgemm_tile_tb")
  label=verilator
fi

# FAILING CASE
# A wrong expected value in the first row out must fail the run with a
# mismatch on column 0.
if [ "${1:-}" = "--case" ]; then
  log="$out/logs/$label-wrong_expected.log"
  if "${command[@]}" +test=rows +seed=1 +wrong_expected +period_ns=0.68 > "$log" 2>&1; then
    echo "FAIL tile bench case: the run with a wrong expected value exited 0"; exit 1
  fi
  grep -q '^MISMATCH ps_sum column 0' "$log" && grep -q '^BENCH FAIL' "$log" \
    || { echo "FAIL tile bench case: no mismatch on column 0 in $log"; exit 1; }
  echo "PASS tile bench case: the wrong expected value fails the run ($(grep -m1 '^MISMATCH' "$log"))"
  exit 0
fi

# RUNS
status=0
while read -r run; do
  [ -n "$run" ] || continue
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "${command[@]}" $run +period_ns=0.68 > "$out/logs/$label-$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/logs/$label-$name.log" | tail -1 || true)
  printf '%-22s %-11s %6.1f s\n' "$name" "${verdict:-no verdict}" "$seconds"
  [ "$verdict" = "BENCH PASS" ] || status=1
done < "$out/runs.txt"
exit $status
