#!/usr/bin/env bash
# ============================================================================
# fourstate.sh  Four-state simulation of control outputs after reset
# ============================================================================

# Shown failing by make checks-selftest, on a copy of the RTL in build/ whose
# bm_valid_q flop has lost its reset.

set -u

rtl_dir=${RTL_DIR:-rtl}
models_dir=${MODELS_DIR:-models}
work=${WORK_DIR:-build/checks/fourstate}
bench=tb/fourstate_tb.sv
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "fourstate: FAIL  $*"
    exit 1
}

# Inputs
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"
[ -f "${cell_model}" ] || fail "no ICG cell model at ${cell_model}"
[ -f "${bench}" ] || fail "no testbench ${bench}"
shopt -s nullglob
sources=("${rtl_dir}"/*.sv "${models_dir}"/*.sv)
[ -f "${rtl_dir}/bfc_slice.sv" ] || fail "no bfc_slice.sv in ${rtl_dir}"

mkdir -p "${work}"
log=${work}/fourstate.log

# Compile
# The kit file goes in as a library, so only ICGx1 is taken from it.
if ! iverilog -g2012 -s fourstate_tb -o "${work}/fourstate.vvp" \
        "${bench}" "${sources[@]}" -l "${cell_model}" >"${work}/compile.log" 2>&1; then
    fail "compile errors, see ${work}/compile.log"
fi

# Simulate
timeout 600 vvp -n "${work}/fourstate.vvp" >"${log}" 2>&1
status=$?
[ ${status} -eq 0 ] || fail "vvp ended with status ${status}, see ${log}"
grep '^fourstate_tb: .* at ' "${log}"

# Result
result=$(sed -n 's/^fourstate_tb: RESULT unknown=\([0-9]*\) samples=\([0-9]*\)$/\1 \2/p' "${log}")
[ -n "${result}" ] || fail "no result line in ${log}"
read -r unknown samples <<<"${result}"
[ "${samples}" -gt 0 ] || fail "no control output was sampled"
if [ "${unknown}" -ne 0 ]; then
    fail "${unknown} of ${samples} control output samples unknown after reset (${rtl_dir})"
fi
echo "fourstate: PASS  0 of ${samples} control output samples unknown after reset (${rtl_dir})"
