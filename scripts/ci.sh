#!/bin/bash
# The test command's steps, in order; the first failure stops the run.
set -euo pipefail
cd "$(dirname "$0")/.."
THREADS="${THREADS:-8}"
OUT=build/ci
mkdir -p "$OUT"

step() {
    echo "==== $* ($(date +%H:%M:%S))"
}

# REFERENCE MODEL AND VECTORS
step "reference model and vectors"
make -s check-vectors

# FUNCTION AT BOTH LEVELS
for level in pcs_port faenzal_pcs; do
    step "signoff function checks, $level"
    signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$OUT/$level.function"
done

# EQUIVALENT MUTANT
step "partition mutant 8 proved equivalent"
make -s prove-mutant8

# PARTITION THROUGH PLACEMENT
step "partition flow through placement"
make -s pcs_port-place THREADS="$THREADS"

step "floorplan and scan targets"
make -s check-floorplan THREADS="$THREADS"
make -s check-scan THREADS="$THREADS"

# CONSTRAINTS BEFORE ROUTING
step "early sign-off, pcs_port"
signoff run signoff/pcs_port.toml --early build/pcs_port/3_place.odb -j "$THREADS" --out "$OUT/pcs_port.early"

step "early sign-off, faenzal_pcs"
make -s faenzal_pcs-synth THREADS="$THREADS"
signoff run signoff/faenzal_pcs.toml --early build/faenzal_pcs/synth.v -j "$THREADS" --out "$OUT/faenzal_pcs.early"

# OWN CHECKS ON BAD INPUTS
step "own checks fail on bad inputs"
make -s check-selftest THREADS="$THREADS"
make -s check-scan-selftest THREADS="$THREADS"
make -s regress-selftest
make -s prove-mutant8-selftest
make -s check-reset-crossings-selftest

# RESET AND CLOCK CROSSINGS
step "reset and clock crossings of the RTL"
make -s check-reset-crossings

step "all steps passed"
