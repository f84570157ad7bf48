#!/usr/bin/env bash
# Continuous integration steps, each counted as passed or failed.
set -uo pipefail
cd "$(dirname "$0")/.."

CORES="${CI_CORES:-8}"
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0

step() {
    local name="$1"
    shift
    echo "ci: $name: $*"
    if "$@" > "$OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED (last lines of $OUT/$name.log)"
        tail -n 25 "$OUT/$name.log"
    fi
}

# FRONT END
step front signoff run signoff/exseq_slice.toml --only lock,design,bench,coverage,mutants -j "$CORES" --out "$OUT/front"

# FLOW THROUGH GLOBAL PLACEMENT
# Synthesis, floorplan, scan swap, grid and global placement with scan stitching, then the flow's
# own checks (constraints that match nothing, unconstrained endpoints, macros, supplies), the
# floorplan and scan targets, and the equivalence proof of the placed netlist.
step flow make ci-flow

# OWN CHECKS
# No control output unknown after reset (four-state RTL simulation), and a flush through every
# scan chain of the placed netlist. The spare registers' skips in the scan swap, the scan stitch
# and the unclocked-register check, each seen to fail on a register that has lost its spare name.
step xprop make xprop
step scan_flush make scan-flush SCAN_NETLIST=build/flow/4_global.v
step spare_skips make spare-skips-bad

# RESET DOMAINS
# No register loads, in its own clock domain, from a register that a reset it does not share clears
# asynchronously, on the synthesized netlist, and the check failing on a copy whose configuration
# staging registers are cleared by the ring's reset too.
step reset_domains make reset-domains reset-domains-bad

# RESET ON A COPY EDGE
# Each transfer with the other domain's reset swept across its capture and copy edges, every outcome
# the old value or the new one whole, and the bench failing on a pending set that loads from the ring.
step reset_edge make reset-edge reset-edge-bad

# WINDOW READS
# Every bench run with the read monitor, each issued word's bank reads against the enable rule,
# and the monitor failing on a window that reads all four banks and the bench on one that skips one.
step reads make read-count read-count-bad read-skip-bad

# METAL REVISION 1
# The run that drives BLANKED_WORDS past 65,535: the base RTL wraps, the patched copy saturates,
# and the base RTL fails the patched expectations.
step revision1 make bench-base-case bench-revision1 bench-revision1-cross

# ROUTING RULES AND CROSSTALK
# The A layout to its final stage, which ends with the crosstalk estimate and the check on the cells
# that power recovery sized down (seen to fail when asked to keep 100 ns of slack), then the rules on its
# nets against the list that the flow assigned, that comparison failing on a copy with one rule
# removed, and the estimate stopping the base flow, the B stepping's ECO and the metal ECO on a
# weakened reset tree and on a long shared tie net.
step route make final recovery-check-bad THREADS="$CORES"
step ruled_list make ruled-list ruled-list-bad RULED_LAYOUTS=build/flow/9_final.def
step crosstalk_bad make crosstalk-bad THREADS="$CORES"

# DERIVATIVE F
# F's front end by the sign-off command (its own RTL and bench at 6.667 ns), F's flow to its final
# stage, the floorplan check on F with its bad floorplans, the half-select check on every bench run
# with the early-loading wrapper and the run without an alternating read, and the equivalence proof.
step f_front sh -c "make design-f && signoff run signoff/exseq_slice_f.toml --only design,bench -j $CORES --out $OUT/f_front"
step f_flow make flow-f THREADS="$CORES"
step f_floorplan make check-floorplan-f check-floorplan-f-bad
step f_half_select make half-select half-select-bad half-select-gap-bad
step f_equiv make equiv-f THREADS="$CORES"

# EARLY SIGN-OFF
step early signoff run signoff/exseq_slice.toml --early build/flow/4_global.def -j "$CORES" --out "$OUT/early"

for name in front f_front early; do
    grep -h "^SIGNOFF" "$OUT/$name.log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
