#!/usr/bin/env bash
# Steps of make signoff. make passes the names below, and the make commands here take make's own
# flags and command-line variables from MAKEFLAGS, which make leaves in the environment.
set -u -o pipefail

: "${PART:?}" "${TOP:?}" "${PART_RELEASE:?}" "${TOP_RELEASE:?}" "${THREADS:?}" "${SIGNOFF_OUT:?}" "${SIGNOFF_SUMMARY:?}"
: "${PART_TARGETS:?}" "${TOP_TARGETS:?}"
PART_RELEASE_TARGETS=${PART_RELEASE_TARGETS:-}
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
# The release is built on the routed layouts of each level's flow: the partition's spare stage on
# the 1.0 partition, and the top's spare stage on the top laid out from the release's RTL.
part_built=
part_release_built=
top_built=
release_built=
step "$PART to GDS, views and SPEF" make $PART_TARGETS && part_built=1
if [ -z "$PART_RELEASE_TARGETS" ]; then
    part_release_built=$part_built
elif [ -n "$part_built" ]; then
    step "$PART_RELEASE to GDS, views and SPEF" make $PART_RELEASE_TARGETS && part_release_built=1
else
    not_run "$PART_RELEASE to GDS, views and SPEF" "the 1.0 partition did not build"
fi
if [ -n "$part_release_built" ]; then
    step "$TOP to GDS and SPEF" make $TOP_TARGETS && top_built=1
else
    not_run "$TOP to GDS and SPEF" "the release's partition did not build"
fi
if [ -z "$RELEASE_TARGETS" ]; then
    release_built=$top_built
elif [ -n "$top_built" ] && [ -n "$part_release_built" ]; then
    step "$TOP_RELEASE to GDS and SPEF" make $RELEASE_TARGETS && release_built=1
else
    not_run "$TOP_RELEASE to GDS and SPEF" "the top or the release's partition did not build"
fi

# Sign-off runs
# The release's top reads its partition's run, so the partition goes first.
if [ -n "$part_release_built" ]; then
    step "$PART_RELEASE sign-off" signoff run "signoff/$PART_RELEASE.toml" $SIGNOFF_FLAGS -j "$THREADS" --out "$SIGNOFF_OUT/$PART_RELEASE"
else
    not_run "$PART_RELEASE sign-off" "no build"
fi
if [ -n "$release_built" ]; then
    step "$TOP_RELEASE sign-off" signoff run "signoff/$TOP_RELEASE.toml" $SIGNOFF_FLAGS -j "$THREADS" --out "$SIGNOFF_OUT/$TOP_RELEASE"
else
    not_run "$TOP_RELEASE sign-off" "no build"
fi

# Checks and gate-level simulations
step "checks" make checks
step "gate-level simulations" make gate-sims

# Hand-off
folders="handoff-pll${part_release_built:+ handoff-part}${release_built:+ handoff-top}"
step "hand-off views" make $folders "SIGNOFF_RUN=make signoff at $(git rev-parse --short HEAD)"
[ -n "$part_release_built" ] || not_run "$PART_RELEASE hand-off views" "no build"
[ -n "$release_built" ] || not_run "$TOP_RELEASE hand-off views" "no build"

echo
cat "$SIGNOFF_SUMMARY"
exit $failed
