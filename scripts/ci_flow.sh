#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-4}"
place_stage="$1"
placed=build/flow/results/asap7/hutia_eis/base/3_3_place_gp.odb

# Flow through global placement
# CI reads none of the flow's metric reports, so the stages skip them. The
# databases stay the same bit for bit, and floorplan and placement take about
# 2.5 minutes less.
make "$place_stage" NUM_CORES="$cores" SKIP_REPORT_METRICS=1

# Checks on the placed database
# The placement gate and its self-test run one after the other, because both
# write the same check_setup report. The rest runs beside them.
signoff run signoff/hutia_eis.toml --early "$placed" --out build/signoff/early > build/ci_early.log 2>&1 &
early=$!
make test-check-floorplan NUM_CORES="$cores" > build/ci_check_floorplan.log 2>&1 &
floorplan=$!

status=0
make check-place NUM_CORES="$cores" || status=1
make test-check-place NUM_CORES="$cores" || status=1
wait "$floorplan" || status=1
wait "$early" || status=1

cat build/ci_check_floorplan.log build/ci_early.log
exit "$status"
