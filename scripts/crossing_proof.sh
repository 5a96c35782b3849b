#!/usr/bin/env bash
# ============================================================================
# crossing_proof.sh  Formal proof of the crossings of bfc_cdc
# ============================================================================
#
# Usage: crossing_proof.sh RTL_DIR
#        crossing_proof.sh --expect-fail RTL_DIR
#
# RTL_DIR holds bfc_cdc.sv and bfc_sync.sv. Every property runs twice, with
# the plain synchronizers and with the metastability model.
#
# The first form exits 0 only when every property and cover passes. The
# second form is the self-test on a faulty design: it exits 0 only when at
# least one property fails with a counterexample.
#
# Environment:
#   FORMAL_DIR  folder of bfc_cdc_formal.sv and bfc_cdc.sby, by default
#               tb/formal beside the script's folder, else the script's folder
#   WORK_DIR    output folder, by default /tmp/crossing_proof_$USER
#   JOBS        solver processes at once, 3 by default
#   TIMEOUT     seconds per sby task, 900 by default
#   COVER       0 skips the reachability covers
#   K1_ENGINE   bmc (bounded, default) or pdr (unbounded, slow) for K1

set -u

here="$(cd "$(dirname "$0")" && pwd)"

expect_fail=0
if [[ "${1:-}" == "--expect-fail" ]]; then
  expect_fail=1
  shift
fi
rtl_dir="${1:-}"

if [[ -z "$rtl_dir" || ! -f "$rtl_dir/bfc_cdc.sv" || ! -f "$rtl_dir/bfc_sync.sv" ]]; then
  echo "usage: $0 [--expect-fail] RTL_DIR   (folder with bfc_cdc.sv and bfc_sync.sv)" >&2
  exit 2
fi
rtl_dir="$(cd "$rtl_dir" && pwd)"

# Harness location
if [[ -n "${FORMAL_DIR:-}" ]]; then
  formal_dir="$FORMAL_DIR"
elif [[ -f "$here/../tb/formal/bfc_cdc.sby" ]]; then
  formal_dir="$here/../tb/formal"
else
  formal_dir="$here"
fi
for file in bfc_cdc.sby bfc_cdc_formal.sv; do
  if [[ ! -f "$formal_dir/$file" ]]; then
    echo "crossing_proof: $formal_dir/$file not found, set FORMAL_DIR" >&2
    exit 2
  fi
done

jobs="${JOBS:-3}"
timeout="${TIMEOUT:-900}"
cover="${COVER:-1}"
(( expect_fail )) && cover=0

# Work folder with copies of every input
work="${WORK_DIR:-/tmp/crossing_proof_${USER:-$(id -un)}}/$(basename "$rtl_dir")"
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl_dir/bfc_cdc.sv" "$rtl_dir/bfc_sync.sv" "$work/rtl/"
cp "$formal_dir/bfc_cdc_formal.sv" "$work/"
sed "s/^multiclock on$/multiclock on\ntimeout $timeout/" "$formal_dir/bfc_cdc.sby" > "$work/bfc_cdc.sby"

# Tasks, one engine per property
# K1 goes first because its run is the longest.
declare -A engine=([k1]="${K1_ENGINE:-bmc}" [c1]=pdr [c2]=pdr)
bmc_depth=$(awk '$1 == "bmc:" && $2 == "depth" {print $3}' "$work/bfc_cdc.sby")
modes=(exact meta)
tasks=()
for mode in "${modes[@]}"; do
  suffix=""
  [[ "$mode" == "meta" ]] && suffix="_meta"
  for prop in k1 c1 c2; do
    tasks+=("${prop}_${engine[$prop]}$suffix")
  done
done
(( cover )) && tasks+=(cover)

start=$(date +%s)
(cd "$work" && sby -f -j "$jobs" bfc_cdc.sby "${tasks[@]}" > sby.log 2>&1)
elapsed=$(( $(date +%s) - start ))

# Results
task_status() {
  local file="$work/bfc_cdc_$1/status"
  if [[ -f "$file" ]]; then
    awk '{print $1; exit}' "$file"
  else
    echo "ERROR"
  fi
}

fail_step() {
  grep -ho "failed assertion .* step [0-9]*" "$work/bfc_cdc_$1/logfile.txt" 2>/dev/null |
    head -n 1 | sed 's/.* step /step /'
}

passes=0
failures=0
counterexamples=0

report() {
  local verdict="$1" name="$2" detail="$3"
  echo "crossing_proof: $verdict $name ($detail)"
  if [[ "$verdict" == "PASS" ]]; then
    passes=$((passes + 1))
  else
    failures=$((failures + 1))
  fi
}

for mode in "${modes[@]}"; do
  suffix=""
  [[ "$mode" == "meta" ]] && suffix="_meta"
  for prop in c1 c2 k1; do
    task="${prop}_${engine[$prop]}$suffix"
    status=$(task_status "$task")
    name="${prop^^}"
    case "$status" in
      PASS)
        if [[ "${engine[$prop]}" == "bmc" ]]; then
          report PASS "$name" "bmc, bounded, $bmc_depth steps = $((2 * bmc_depth)) ticks, $mode"
        else
          report PASS "$name" "${engine[$prop]}, unbounded, $mode"
        fi
        ;;
      FAIL)
        counterexamples=$((counterexamples + 1))
        report FAIL "$name" "${engine[$prop]}, counterexample at step $(fail_step "$task" | sed 's/step //'), $mode, trace $work/bfc_cdc_$task/engine_0/trace.vcd"
        ;;
      *)
        report FAIL "$name" "${engine[$prop]}, undecided: $status, $mode"
        ;;
    esac
  done
done

# Reachability
if (( cover )); then
  status=$(task_status cover)
  if [[ "$status" == "PASS" ]]; then
    report PASS COVER "every cover statement reached, exact"
  else
    report FAIL COVER "cover: $status, exact"
  fi
fi

echo "crossing_proof: $rtl_dir, wall time ${elapsed} s, work folder $work"

if (( expect_fail )); then
  if (( counterexamples > 0 )); then
    echo "crossing_proof: expected failure seen ($counterexamples counterexamples)"
    exit 0
  fi
  echo "crossing_proof: no counterexample found, expected at least one"
  exit 1
fi

if (( failures > 0 )); then
  echo "crossing_proof: OVERALL FAIL ($failures of $((passes + failures)))"
  exit 1
fi
echo "crossing_proof: OVERALL PASS"
exit 0
