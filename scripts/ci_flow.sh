#!/usr/bin/env bash
# Placement gate for CI: flow through global placement with its own checks,
# the floorplan check's self-test, and sign-off's early run on the result.
set -euo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-4}"
placed=build/flow/results/asap7/hutia_eis/base/3_3_place_gp.odb

make place NUM_CORES="$cores"
make test-check-place NUM_CORES="$cores"
make test-check-floorplan NUM_CORES="$cores"
signoff run signoff/hutia_eis.toml --early "$placed" --out build/signoff/early
