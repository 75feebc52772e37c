#!/usr/bin/env bash
# Steps of make signoff. make passes the names below, and the make commands here take make's own
# flags and command-line variables from MAKEFLAGS, which make leaves in the environment.
set -u -o pipefail

: "${PART:?}" "${TOP:?}" "${RELEASE:?}" "${THREADS:?}" "${SIGNOFF_OUT:?}" "${SIGNOFF_SUMMARY:?}"
: "${PART_TARGETS:?}" "${TOP_TARGETS:?}"
RELEASE_TARGETS=${RELEASE_TARGETS:-}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}

mkdir -p "$SIGNOFF_OUT" || exit 1
: > "$SIGNOFF_SUMMARY" || exit 1
failed=0

step() {
    local label=$1 result=passed
    shift
    echo "== $label: $*"
    "$@" || { result=FAILED; failed=1; }
    echo "$result  $label" >> "$SIGNOFF_SUMMARY"
    [ "$result" = passed ]
}

not_run() {
    echo "FAILED  $1 (not run: $2)" >> "$SIGNOFF_SUMMARY"
    failed=1
}

# Layouts
# The release is built on the routed 1.0 top. Without a build of its own (TOP_RELEASE=sgm_engine)
# the release is the 1.0 top.
part_built=
top_built=
release_built=
step "$PART to GDS, views and SPEF" make $PART_TARGETS && part_built=1
if [ -n "$part_built" ]; then
    step "$TOP to GDS and SPEF" make $TOP_TARGETS && top_built=1
else
    not_run "$TOP to GDS and SPEF" "the partition did not build"
fi
if [ -z "$RELEASE_TARGETS" ]; then
    release_built=$top_built
elif [ -n "$top_built" ]; then
    step "$RELEASE to GDS and SPEF" make $RELEASE_TARGETS && release_built=1
else
    not_run "$RELEASE to GDS and SPEF" "the 1.0 top did not build"
fi

# Sign-off runs
# The release's run reads the partition's, so the partition goes first.
if [ -n "$part_built" ]; then
    step "$PART sign-off" signoff run "signoff/$PART.toml" $SIGNOFF_FLAGS -j "$THREADS" --out "$SIGNOFF_OUT/$PART"
else
    not_run "$PART sign-off" "no build"
fi
if [ -n "$release_built" ]; then
    step "$RELEASE sign-off" signoff run "signoff/$RELEASE.toml" $SIGNOFF_FLAGS -j "$THREADS" --out "$SIGNOFF_OUT/$RELEASE"
else
    not_run "$RELEASE sign-off" "no build"
fi

# Checks and gate-level simulations
step "checks" make checks
step "gate-level simulations" make gate-sims

# Hand-off
folders="handoff-pll${part_built:+ handoff-part}${release_built:+ handoff-top}"
step "hand-off views" make $folders "SIGNOFF_RUN=make signoff at $(git rev-parse --short HEAD)"
[ -n "$part_built" ] || not_run "$PART hand-off views" "no build"
[ -n "$release_built" ] || not_run "$TOP hand-off views" "no build"

echo
cat "$SIGNOFF_SUMMARY"
exit $failed
