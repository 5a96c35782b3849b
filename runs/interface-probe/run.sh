#!/bin/bash
# ============================================================================
# run.sh  Runs the two interface probes on the patched RTL
# ============================================================================

# Run from the repository root after make eco-src, which writes the RTL of
# release 1.2 into build/eco/src.
set -eu

rtl=${RTL_DIR:-build/eco/src/rtl}
out=${OUT_DIR:-build/interface-probe}
probe=runs/interface-probe
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

[ -f "${rtl}/bfc_slice.sv" ] || { echo "run.sh: no RTL in ${rtl}, run make eco-src"; exit 1; }
mkdir -p "${out}"

iverilog -g2012 -s interface_probe_tb -o "${out}/interface.vvp" \
    "${probe}/interface_probe_tb.sv" "${rtl}"/*.sv models/*.sv -l "${cell_model}" 2>"${out}/interface_compile.log"
vvp -n "${out}/interface.vvp" | tee "${out}/interface.log"

for ring_ps in 4000 12500 13000 16000 20000 25000 40000; do
    iverilog -g2012 -s cdc_reset_probe_tb -P cdc_reset_probe_tb.RING_PS=${ring_ps} -o "${out}/cdc_${ring_ps}.vvp" \
        "${probe}/cdc_reset_probe_tb.sv" "${rtl}/bfc_cdc.sv" "${rtl}/bfc_sync.sv"
    vvp -n "${out}/cdc_${ring_ps}.vvp" | grep '^ring_clk' &
done
wait
