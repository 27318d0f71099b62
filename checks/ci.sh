#!/usr/bin/env bash
# Runs every CI step, even after a failure, and closes with the pass and fail counts.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# SIGN-OFF ON THE SOURCES
step signoff-function signoff run signoff/maltonic_wfs.toml --only lock,design,bench,mutants,coverage \
  -D build="$BUILD" --out "$BUILD/signoff/ci_function"

# BIST WITH A STUCK BIT
step bist-stuck make bench-stuck BUILD="$BUILD"

# RELEASE 2.1 BENCH
# The ECO's design description names its patched sources under build/eco, which eco-bench writes.
step eco-bench make eco-bench BUILD="$BUILD"
step eco-bench-old make eco-bench-old BUILD="$BUILD"
step eco-signoff-bench signoff run signoff/maltonic_wfs-eco.toml --only design,bench \
  -D build="$BUILD" --out "$BUILD/signoff/ci_eco_bench"

# FLOW THROUGH PLACEMENT
step flow make ci-flow BUILD="$BUILD"
step equivalence make equiv BUILD="$BUILD"
step early-signoff make early BUILD="$BUILD"

# FLOORPLAN AND SCAN RULES
step floorplan-rules make check-floorplan BUILD="$BUILD"
step floorplan-rules-bad make check-floorplan-bad BUILD="$BUILD"
step scan-shift make check-scan BUILD="$BUILD"
step spares make check-spares BUILD="$BUILD"
step spares-bad make check-spares-bad BUILD="$BUILD"

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
