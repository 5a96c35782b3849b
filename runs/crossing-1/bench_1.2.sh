#!/bin/bash
# ============================================================================
# bench_1.2.sh  Bench of the reset mend on the RTL of release 1.2
# ============================================================================

# Run from the repository root after make eco-src and make crossing-src. It
# writes a sign-off configuration whose design takes the RTL of release 1.2
# (build/eco/src) with the bench and cases of the mend (build/crossing/src),
# and runs the two rst_overlap runs on it. The bench binary that it builds
# serves seed_sweep.sh.
set -eu

out=${OUT_DIR:-build/crossing/bench_1.2}
mkdir -p "${out}"

python3 - "${out}" <<'PYTHON'
import json, sys
out = sys.argv[1]
design = json.load(open("eco/crossing/design.json"))
design["files"] = [name.replace("build/crossing/src/rtl", "build/eco/src/rtl") for name in design["files"]]
design["bench"]["plusargs"] = [line for line in design["bench"]["plusargs"] if "rst_overlap" in line]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
config = open("signoff/bfc_slice_crossing.toml").read()
config = config.replace('design  = "eco/crossing/design.json"', f'design  = "{out}/design.json"')
config = config.replace('name    = "bfc_slice-crossing"', 'name    = "bfc_slice-bench-1.2"')
open(f"{out}/bench_1.2.toml", "w").write(config)
PYTHON

signoff run "${out}/bench_1.2.toml" --only bench --out "${out}/signoff" || true
