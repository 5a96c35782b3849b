#!/bin/bash
# ============================================================================
# run_keep.sh  Driver of the trial ECO round with kept wires
# ============================================================================
#
#   runs/trial-eco-keep/run_keep.sh SRC_RESULTS WORK [TRIES]
#
# SRC_RESULTS is the results folder of a finished run (5_4_eco.odb,
# 5_4_eco_after.spef, 5_route.sdc); WORK is a scratch folder. Runs
# eco_keep.tcl as round 2 on 5_4_eco.odb through the ORFS Makefile's generic
# target on 8 threads, from the project folder. When the router stops on
# DRT-1231, the pin that it names is added to WORK/access.txt, whose nets
# then lose their wires, and the round runs again, up to TRIES times (3).
# Used for runs/trial-eco-keep.rst.
set -u
src=$(realpath "$1"); work=$(realpath -m "$2"); tries=${3:-3}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work/results/asap7/bfc_slice/base"
cp "$src/5_4_eco.odb" "$src/5_route.sdc" "$work/results/asap7/bfc_slice/base/"
touch "$work/access.txt"
for try in $(seq 1 "$tries"); do
  echo "run_keep: try $try, pins without access: $(tr '\n' ' ' < "$work/access.txt")"
  make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME="$work" NUM_CORES=8 \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R' \
    FUNC_SDC=constraints/bfc_slice.func.sdc ECO_ROUND=2 ECO_IN=5_4_eco.odb \
    ECO_SPEF="$src/5_4_eco_after.spef" ECO_OUT=5_4_keep KEEP_ACCESS_FILE="$work/access.txt" \
    RUN_SCRIPT="$here/eco_keep.tcl" RUN_LOG_NAME_STEM=keep$try run > "$work/keep$try.log" 2>&1
  rc=$?
  echo "run_keep: try $try ended with $rc"
  [ $rc -eq 0 ] && exit 0
  pins=$(grep -o 'DRT-1231\] Pin [^ ]* does not' "$work/keep$try.log" | awk '{print $3}')
  if [ -z "$pins" ]; then
    echo "run_keep: try $try failed without DRT-1231, log in $work/keep$try.log"
    exit 1
  fi
  echo "$pins" >> "$work/access.txt"
done
echo "run_keep: no clean route in $tries tries"
exit 1
