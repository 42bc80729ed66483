#!/bin/bash
# Runs every check of a landing and ends with one summary line.
set -u
cd "$(dirname "$0")/.."

# CORES
# Every tool runs at a fixed thread count out of CI_CORES, all the machine's cores unless set.
# The mutants take most of the processor time, so they start first, a third of the cores for the
# partition's and the rest but one for the top's. The other steps run in three lanes of one thread
# each beside them, mostly in compiles and simulations that use one core, so the machine sees
# CI_CORES + 2 threads while they last.
CI_CORES=${CI_CORES:-$(nproc)}
THREADS=${THREADS:-1}
MUTANT_CORES_CG=$((CI_CORES >= 6 ? CI_CORES / 3 : 2))
MUTANT_CORES_TOP=$((CI_CORES - MUTANT_CORES_CG > 3 ? CI_CORES - MUTANT_CORES_CG - 1 : 2))

OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT/status"

# A step writes its log and then its verdict, so that steps can run side by side.
step() {
    local name=$1
    shift
    local log="$OUT/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$OUT/status/$name"
    else
        echo "FAIL $((SECONDS - start))" > "$OUT/status/$name"
    fi
    echo "== $name: $(cat "$OUT/status/$name") s: $*"
}

# Every step must leave a verdict, also one whose lane was stopped before it.
expected=(model_ingress model_recovery apb_counters ingress_model
          signoff_cg_bench signoff_top_bench signoff_cg_coverage signoff_top_coverage
          signoff_cg_mutants signoff_top_mutants
          flow_cg equiv_cg floorplan_bad_input early_cg early_top)

# MUTANTS
step signoff_top_mutants signoff run signoff/dsync_top.toml -j "$MUTANT_CORES_TOP" --only mutants \
    --out build/signoff/ci_top_mutants &
step signoff_cg_mutants signoff run signoff/dsync_cg.toml -j "$MUTANT_CORES_CG" --only mutants \
    --out build/signoff/ci_cg_mutants &

# PARTITION BENCH, REGISTER PORT AND INGRESS
(
    step signoff_cg_bench signoff run signoff/dsync_cg.toml -j 1 --only lock,design,bench --out build/signoff/ci_cg_bench
    step apb_counters make apb-counters
    step ingress_model python3 tests/ingress/run.py
) &

# PARTITION COVERAGE
# Its builds are the longest compiles of CI, so they start at once in a lane of their own.
step signoff_cg_coverage signoff run signoff/dsync_cg.toml -j 1 --only coverage --out build/signoff/ci_cg_coverage &

# MODELS, TOP BENCH AND COVERAGE, THEN THE FLOW
# The flow runs through global placement of the partition, with its equivalence and floorplan
# checks. The early sign-off of the top runs on its synthesized netlist, which needs no partition
# back end.
(
    step model_ingress python3 -m model.selftest
    step model_recovery python3 -m model.recovery --selftest
    step signoff_top_bench signoff run signoff/dsync_top.toml -j 1 --only lock,design,bench --out build/signoff/ci_top_bench
    step signoff_top_coverage signoff run signoff/dsync_top.toml -j 1 --only coverage --out build/signoff/ci_top_coverage
    step flow_cg make THREADS="$THREADS" ci-flow
    step equiv_cg make THREADS="$THREADS" ci-equiv
    step floorplan_bad_input make floorplan-check-bad
    step early_cg make THREADS="$THREADS" cg-early
    step early_top make THREADS="$THREADS" ci-top-early
) &
wait

# SUMMARY
for name in "${expected[@]}"; do
    [ -f "$OUT/status/$name" ] || echo "FAIL 0" > "$OUT/status/$name"
done
passed=0
failed=0
for file in "$OUT"/status/*; do
    name=$(basename "$file")
    read -r verdict seconds < "$file"
    printf '%-22s %s %5s s\n' "$name" "$verdict" "$seconds"
done | sort -k3 -n
echo
for file in "$OUT"/status/*; do
    name=$(basename "$file")
    read -r verdict seconds < "$file"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "== $name failed after $seconds s; last lines of $OUT/$name.log:"
        tail -15 "$OUT/$name.log" 2> /dev/null | cut -c1-300 | sed 's/^/   | /'
        echo
    fi
done
echo "ci: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
