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

# THE 130 MHZ GRADE'S BENCH
# The bench again with the core clock at 7.692 ns, as the 130 MHz grade's sign-off runs it.
step signoff-function-130 bash -c "make '$BUILD/design_130.json' BUILD='$BUILD' && \
  signoff run signoff/maltonic_wfs_130.toml --only design,bench -D build='$BUILD' --out '$BUILD/signoff/ci_function_130'"

# FLOW THROUGH PLACEMENT
# Both layouts are built at the 130 MHz grade from one netlist, release 4.0's and the compact one, and each is held to its own floorplan, scan and spare rules.
for layout in "" compact; do
  suffix=${layout:+-$layout}
  step flow$suffix make ci-flow BUILD="$BUILD" LAYOUT=$layout
  step equivalence$suffix make equiv BUILD="$BUILD" LAYOUT=$layout
  step early-signoff$suffix make early BUILD="$BUILD" LAYOUT=$layout
  step floorplan-rules$suffix make check-floorplan BUILD="$BUILD" LAYOUT=$layout
  step floorplan-rules-bad$suffix make check-floorplan-bad BUILD="$BUILD" LAYOUT=$layout
  step scan-shift$suffix make check-scan BUILD="$BUILD" LAYOUT=$layout
  step spares$suffix make check-spares BUILD="$BUILD" LAYOUT=$layout
  step spares-bad$suffix make check-spares-bad BUILD="$BUILD" LAYOUT=$layout
done

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
