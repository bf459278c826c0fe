#!/bin/bash
# each step runs even after a failure; the last line counts them
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "build/ci/$name.log"
    echo "-- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -40 "build/ci/$name.log"
    echo "-- $name: FAIL"
  fi
}

step lock signoff lock
step bench_link_port signoff run signoff/link_port.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/link_port.ci
step bench_link_top signoff run signoff/link_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/link_top.ci
step fabric_latency make -C tb fabric-latency BUILD=$PWD/build/ci/tb
# CI takes the RTL through the ordinary flow, also where flow/metal/base.mk names a
# base release: rebuilding that base and patching it belongs to make signoff.
step place_link_port make place-link_port BASE_COMMIT=
step place_check_link_port make place-check BASE_COMMIT=
step equiv_link_port make equiv BASE_COMMIT=
step floorplan_link_port make check-floorplan BASE_COMMIT=
step floorplan_bad_case make check-floorplan-case BASE_COMMIT=
step place_bad_case make -f flow/flow.mk LEVEL=link_port place-check-case
step early_link_port signoff run signoff/link_port.toml -j 8 --early build/link_port/placed.def --out build/signoff/link_port.early
step synth_link_top make synth-link_top BASE_COMMIT=
step early_link_top signoff run signoff/link_top.toml -j 8 --early build/link_top/synth.v --out build/signoff/link_top.early

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
