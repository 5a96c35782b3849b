#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation of the stitched netlist
# ============================================================================

# Usage: scripts/scan_shift.sh [--break] ODB CHAINS WORK
# ODB is a placed database with stitched chains, CHAINS the chain
# description that flow/scan_stitch.tcl wrote, WORK a scratch folder.
# --break ties one SI pin low in the copy of the netlist, and the
# simulation must then fail.

set -euo pipefail

broken=0
if [ "${1:-}" = "--break" ]; then
    broken=1
    shift
fi
if [ $# -ne 3 ]; then
    echo "scan_shift: usage: $0 [--break] ODB CHAINS WORK" >&2
    exit 2
fi
odb=$1
chains=$2
work=$3

fail() {
    echo "SCAN SHIFT FAIL: $*" >&2
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for tool in openroad iverilog vvp timeout; do
    command -v "${tool}" >/dev/null || fail "${tool} is not installed"
done
for file in "${odb}" "${chains}" tb/scan_shift_tb.sv models/fakeram7_256x256.sv \
            "${cells}"/asap7sc7p5t_SEQ_RVT_TT_220101.v "${cells}"/empty.v; do
    [ -f "${file}" ] || fail "no ${file}"
done
mkdir -p "${work}"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

cat >"${work}/write_netlist.tcl" <<EOF
read_db ${odb}
write_verilog ${work}/netlist.v
EOF
timeout 600 openroad -exit -no_init -threads 4 "${work}/write_netlist.tcl" >"${work}/write_netlist.log" 2>&1 \
    || fail "write_verilog failed, see ${work}/write_netlist.log"

# The kit's models exist for RVT only. The flavours share their function, so
# the copy names every cell by its RVT twin.
#
# Every model switches in zero time, so a flop whose clock passes a few more
# tree buffers than its neighbour's would take the neighbour's new value.
# Each flop output in the copy is delayed by 20 ps to avoid that race.
{
    echo '`timescale 1ns/1ps'
    sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)\b/\1R/' "${work}/netlist.v" | awk '
        /^ *(SDFH|DFFHQN)[A-Za-z0-9]*_ASAP7_75t_R / { inside = 1 }
        inside && match($0, /\.QN\([^)]*\)/) {
            net = substr($0, RSTART + 4, RLENGTH - 5)
            if (net !~ /^ *$/) {
                count++
                $0 = substr($0, 1, RSTART - 1) ".QN(flop_output_" count ")" substr($0, RSTART + RLENGTH)
                delayed[count] = "  assign #0.02 " net " = flop_output_" count ";"
            }
        }
        inside && /\);/ { inside = 0 }
        /^endmodule/ { for (k = 1; k <= count; k++) print delayed[k] }
        { print }
    '
} >"${work}/netlist_sim.v"

# ----------------------------------------------------------------------------
# Broken link
# ----------------------------------------------------------------------------

# The middle flop of chain 3 gets SI tied low.
if [ ${broken} -eq 1 ]; then
    length=$(awk '$1 == "chain" && $2 == 3 {print $6}' "${chains}")
    [ -n "${length}" ] || fail "no chain 3 in ${chains}"
    target=$(awk -v position=$((length / 2)) '$1 == "flop" && $2 == 3 && $3 == position {print $4}' "${chains}")
    [ -n "${target}" ] || fail "no middle flop of chain 3 in ${chains}"
    TARGET="\\${target//\\/} " awk '
        index($0, ENVIRON["TARGET"]) { inside = 1 }
        inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0; done = 1 }
        { print }
        END { exit !done }
    ' "${work}/netlist_sim.v" >"${work}/netlist_broken.v" || fail "SI of ${target} not found in the netlist"
    mv "${work}/netlist_broken.v" "${work}/netlist_sim.v"
    echo "scan_shift: SI of ${target} (chain 3, position $((length / 2))) tied low"
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

timeout 900 iverilog -g2012 -o "${work}/scan_shift.vvp" -s scan_shift_tb \
    tb/scan_shift_tb.sv "${work}/netlist_sim.v" models/*.sv \
    -l "${cells}"/asap7sc7p5t_AO_RVT_TT_201020.v \
    -l "${cells}"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    -l "${cells}"/asap7sc7p5t_OA_RVT_TT_201020.v \
    -l "${cells}"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    -l "${cells}"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    -l "${cells}"/empty.v \
    >"${work}/compile.log" 2>&1 || fail "iverilog failed, see ${work}/compile.log"

status=0
timeout 1800 vvp -n "${work}/scan_shift.vvp" +chains="${chains}" >"${work}/shift.log" 2>&1 || status=$?
grep -E '^(chain|SCAN SHIFT)' "${work}/shift.log" || true
if [ ${status} -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "${work}/shift.log"; then
    fail "see ${work}/shift.log"
fi
