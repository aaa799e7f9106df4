#!/usr/bin/env bash
# Build and run one testbench with Verilator: tb/run_bench.sh top|tile RUN|all [SEED]
set -euo pipefail
shopt -s nullglob

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: tb/run_bench.sh top|tile RUN|all [SEED]" >&2
  exit 2
}

bench=${1:-}
run=${2:-}
seed=${3:-1}
case "$bench" in
  top) runs=(workload split mix bounds "backpressure +seed=1" "backpressure +seed=2" "backpressure +seed=3 +case=mix"
             "reset_core +seed=1" "reset_core +seed=2" reset_apb apb reset_apb_intake reset_response) ;;
  tile) runs=(forward backtoback roundclamp accept swaps random) ;;
  *) usage ;;
esac
[ -n "$run" ] || usage
if [ "$run" != all ]; then
  runs=("$run +seed=$seed")
fi

top=hsr_${bench}_tb
folder=build/bench/$bench
binary=$folder/V$top
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=(rtl/*.v tb/models/*.v "$cells" "tb/$top.sv")
mkdir -p "$folder"

# Build only when a source is newer than the binary
if [ ! -x "$binary" ] || [ -n "$(find "${sources[@]}" -newer "$binary" 2>/dev/null)" ]; then
  echo "building $top in $folder"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$top" --Mdir "$folder" -j 4 -o "V$top" "${sources[@]}" > "$folder/build.log" 2>&1; then
    tail -n 40 "$folder/build.log"
    echo "build failed, see $folder/build.log" >&2
    exit 1
  fi
fi

# Runs from the project root, as sign-off runs them
passed=0
failed=0
for entry in "${runs[@]}"; do
  read -r -a plusargs <<< "+test=$entry"
  name=$(echo "$entry" | tr -d '+' | tr ' =' '_-')
  log=$folder/$name.log
  start=$(date +%s.%N)
  set +e
  "$binary" "${plusargs[@]}" +period_ns=0.8888 > "$log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  grep -E '^(FIGURE|BENCH FAIL)' "$log" | head -n 20 || true
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-24s pass  %6.1f s\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf '%-24s FAIL  %6.1f s  (%s)\n' "$name" "$seconds" "$log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
