#!/bin/bash
# trial_tree.sh OUT CLOCK_TCL MACRO_CLOCK_TCL
# Trial clock tree on build/flow's placed database (no timing repair), then
# global routing with the functional constraints loaded, and the clock check
# at SS and FF on placement estimates and on the global routes.
set -e
out=$(realpath -m $1); clock=$(realpath $2); macro=$(realpath $3)
here=$(cd $(dirname $0) && pwd)
rm -rf $out; mkdir -p $out/results/asap7/bfc_slice/base
cp build/flow/results/asap7/bfc_slice/base/{3_place.odb,3_place.sdc} $out/results/asap7/bfc_slice/base/
make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$out \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R' NUM_CORES=4 \
  CLOCK_TCL=$clock MACRO_CLOCK_TCL=$macro OUT_ODB=$out/trial.odb \
  RUN_SCRIPT=$here/trial_cts.tcl RUN_LOG_NAME_STEM=trial run > $out/trial.log 2>&1
make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$out NUM_CORES=4 \
  IN_ODB=$out/trial.odb OUT_ODB=$out/grt.odb RUN_SCRIPT=$here/trial_grt.tcl RUN_LOG_NAME_STEM=grt run > $out/grt.log 2>&1
for c in ss ff; do
  ODB=$out/trial.odb CLOCK_CORNER=$c CLOCK_REPORT_DIR=$out/clock_$c openroad -exit -no_init -threads 4 scripts/check_clock.tcl > $out/check_$c.log 2>&1 || true
  ODB=$out/grt.odb CLOCK_PARASITICS=global_routing CLOCK_CORNER=$c CLOCK_REPORT_DIR=$out/gclock_$c openroad -exit -no_init -threads 4 scripts/check_clock.tcl > $out/gcheck_$c.log 2>&1 || true
done
grep -h "check_clock:" $out/check_*.log $out/gcheck_*.log
