#!/bin/bash
# ============================================================================
# seed_sweep.sh  Power-up overlap case over 30 seeds and four ring edges
# ============================================================================

# Run from the repository root with the bench binary that
#   signoff run CONFIG --only bench --out DIR
# built in DIR/bench/obj, and the cases folder of the same sources.
set -u

bench=${1:?usage: seed_sweep.sh BENCH_DIR CASES_DIR}
cases=${2:?usage: seed_sweep.sh BENCH_DIR CASES_DIR}
binary=${bench}/bench/obj/bench
[ -x "${binary}" ] || { echo "seed_sweep: no bench binary at ${binary}"; exit 1; }

run() {
    local edge=$1 seed=$2 verdict
    verdict=$("${binary}" +test=rst_overlap +ring_edge=${edge} +verilator+rand+reset+2 +verilator+seed+${seed} \
        +cases=${cases} +period_ns=0.941 2>&1 | grep -o -m1 'BENCH PASS\|BENCH FAIL.*' | cut -c1-90)
    echo "edge ${edge} seed ${seed}: ${verdict:-no verdict}"
}
export -f run
export binary cases

for edge in 0 1 2 3; do
    for seed in $(seq 1 30); do
        echo "${edge} ${seed}"
    done
done | xargs -P 4 -n 2 bash -c 'run "$0" "$1"' | sort -k2,2n -k4,4n > /tmp/seed_sweep.$$

cat /tmp/seed_sweep.$$
echo "seed_sweep: $(grep -c 'BENCH PASS' /tmp/seed_sweep.$$) passed, $(grep -c 'BENCH FAIL' /tmp/seed_sweep.$$) failed, $(grep -c 'no verdict' /tmp/seed_sweep.$$) without a verdict, of 120"
rm -f /tmp/seed_sweep.$$
