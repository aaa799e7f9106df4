#!/usr/bin/env bash
# The project's test steps. Every step runs even when an earlier one failed; the
# last line counts them, and the exit code is non-zero if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out/logs" "$out/status"
mkdir -p "$out/logs" "$out/status"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/logs/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$out/status/$name"
    else
        echo "fail $((SECONDS - start))" > "$out/status/$name"
    fi
}

# Sign-off's function checks, beside the flow
function_checks() {
    step tile_function signoff run signoff/hsr_tile.toml --only lock,design,bench,mutants,coverage --out "$out/signoff/hsr_tile"
    step top_function signoff run signoff/hsr_top.toml --only lock,design,bench,mutants,coverage --out "$out/signoff/hsr_top"
}

# The top bench in full, with its probes inside the design
bench_checks() {
    step top_bench tb/run_bench.sh top all
}

# The tile through placement and scan, the floorplan check of both levels and
# both early runs
flow_checks() {
    step tile_placement make ci-flow
    step floorplan_check make -k ci-floorplan
    step tile_early signoff run signoff/hsr_tile.toml --early "$out/hsr_tile/3_place.odb" --out "$out/signoff/hsr_tile.early"
    step top_synthesis make hsr_top-synth
    step top_early signoff run signoff/hsr_top.toml --early build/hsr_top/1_synth.v --out "$out/signoff/hsr_top.early"
}

step lock signoff lock
step model_selftest python3 model/hsr_model.py --selftest
# The reference model's cases are current; tests/cases/metal_gaps_case.py is
# the metal-gap check's own case writer, not the model's
step cases_current bash -c "rm -rf $out/cases && python3 model/gen_cases.py --out $out/cases && diff -r -q -x metal_gaps_case.py $out/cases tests/cases"
step metal_gaps_selftest python3 flow/checks/metal_gaps.py --selftest "$out/metal_gaps"

# Proofs of the mutants no bench can see, on at most three cores
proof_checks() {
    step mutant_proof make mutant-proof PROOF_WORK="$out/proofs"
    step mutant_proof_selftest make mutant-proof-selftest PROOF_WORK="$out/proofs"
}

function_checks &
bench_checks &
flow_checks &
proof_checks &
wait

passed=0
failed=0
for name in lock model_selftest cases_current metal_gaps_selftest mutant_proof mutant_proof_selftest tile_function top_function top_bench tile_placement \
            floorplan_check tile_early top_synthesis top_early; do
    read -r verdict seconds < "$out/status/$name" || verdict=missing
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        echo "PASS  $name (${seconds} s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (${seconds:-?} s), last lines of $out/logs/$name.log:"
        tail -n 25 "$out/logs/$name.log" | sed 's/^/      /'
    fi
done

echo
for name in tile_function top_function tile_early top_early; do
    echo "== $name"
    grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF |^figures:|survivor" "$out/logs/$name.log" 2>/dev/null | sed 's/^/   /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
