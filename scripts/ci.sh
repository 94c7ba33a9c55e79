#!/bin/bash
# Checks of every landing, in order; a step that cannot run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p $logs
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name: $*"
  if "$@" > $logs/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL ($(( $(date +%s) - start )) s), last lines of $logs/$name.log:"
    tail -n 15 $logs/$name.log | sed 's/^/   | /'
  fi
}

# Checks that need no layout run beside the flow; their results are counted at the end
background=""
run_background() {
  local name=$1
  shift
  echo "== $name (beside the flow): $*"
  (
    start=$(date +%s)
    if "$@" > $logs/$name.log 2>&1; then
      echo "pass $(( $(date +%s) - start ))" > $logs/$name.result
    else
      echo "FAIL $(( $(date +%s) - start ))" > $logs/$name.result
    fi
  ) &
  background="$background $name"
}

collect_background() {
  wait
  local name result seconds
  for name in $background; do
    read -r result seconds < $logs/$name.result || result=FAIL
    echo "== $name (beside the flow)"
    if [ "$result" = pass ]; then
      passed=$((passed + 1))
      echo "   pass ($seconds s)"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      echo "   FAIL (${seconds:-?} s), last lines of $logs/$name.log:"
      tail -n 15 $logs/$name.log | sed 's/^/   | /'
    fi
  done
  background=""
}

placed=build/flow/results/sky130hd/e5acq/base/3_place.def

step model-tests python3 -m pytest -q model/test_model.py
step cases-current make cases-check

# The patched sources of releases 1.2 to 1.6 and the updated kit copy that their sign-off reads,
# with sign-off's function checks on release 1.6's, each patched testbench's bad inputs and release
# 1.6's full sweep at 15 and 22 lanes beside the flow
step patched-sources make ssb-src rsfix-src mend-src abort-src pipe-src kit
step patched-model-tests python3 -m pytest -q build/pipe/src/model/test_model.py
step fifo-reset make fifo-reset-check
run_background pipe-function signoff run signoff/e5acq-pipe.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-pipe
run_background ssb-bench-rejects make ssb-bench-bad
run_background mend-bench-rejects make mend-bench-bad
run_background abort-bench-rejects make abort-bench-bad
run_background pipe-bench-rejects make pipe-bench-bad
run_background pipe-sweep make pipe-sweep
run_background fault-bound-rejects make ssb-fault-bound-bad
step function signoff run signoff/e5acq.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step synthesis make synth
step placement make place-def
step early-signoff signoff run signoff/e5acq.toml --early $placed --out build/signoff-early
step floorplan python3 scripts/check_floorplan.py $placed
step floorplan-rejects tests/floorplan_check/run.sh
step routing make gds
step routed-checks make route-check
step equivalence make route-equiv
final=build/flow/results/sky130hd/e5acq/base/6_final.odb
step scan-shift make scan-check SCAN_DB=$final
step scan-shift-rejects make scan-check-bad SCAN_DB=$final
step reset-x make reset-check
step reset-x-rejects make reset-check-bad
step reset-x-netlist make reset-check-netlist SCAN_DB=$final

# Kit-update ECO on the routed database
step kit-copy make kit
step kit-copy-rejects make kit-check-bad
step eco make eco
step eco-routed-checks make eco-check
step eco-equivalence make eco-equiv
eco_def=build/flow/results/sky130hd/e5acq/eco/6_final.def
step eco-floorplan python3 scripts/check_floorplan.py $eco_def
step eco-banned-cells python3 scripts/banned_cells.py build/flow/results/sky130hd/e5acq/eco/6_final.v --check
step banned-cells-rejects make banned-test
step eco-instance-change python3 scripts/instance_change.py build/flow/results/sky130hd/e5acq/base/6_final.def $eco_def --limit 10
step instance-change-rejects make instance-change-test

# Spare cells on the ECO database
step spare make spare
step spare-checks make spare-check
step spare-check-rejects make spare-check-bad

# The spare-use check, which the base-layer revisions run with no spare in use, on bad inputs
step spare-use-rejects make ssb-check-bad

# Release 1.2 in the base layers: new cells beside the logic on the spare-cell database
step ssb-base make ssb-base
step ssb-base-checks make ssb-base-check
step ssb-base-equivalence make ssb-base-equiv
step ssb-base-fault-bound make ssb-base-fault-bound

# Release 1.3: the run-start fix as a base-layer revision of release 1.2's database, with its
# checks, proof and bound
step rsfix-base make rsfix-base
step rsfix-base-checks make rsfix-base-check
step rsfix-base-equivalence make rsfix-base-equiv
step rsfix-base-fault-bound make rsfix-base-fault-bound

# Release 1.4: the TRACE end and the FIFO's write hold as a base-layer revision of release 1.3's,
# with its checks, proof and bound
step mend-base make mend-base
step mend-base-checks make mend-base-check
step mend-base-equivalence make mend-base-equiv
step mend-base-fault-bound make mend-base-fault-bound

# Release 1.5: the decoder's view of a run behind ABORT and START as a base-layer revision of
# release 1.4's, with its checks, proof and bound
step read-boundary-rejects make read-boundary-test
step abort-base make abort-base
step abort-base-checks make abort-base-check
step abort-base-equivalence make abort-base-equiv
step abort-base-fault-bound make abort-base-fault-bound

# Release 1.6: the detector's power pipeline cleared at a run start by spare cells in metal on
# release 1.5's database, with its checks, proof and bound
step pipe make pipe
step pipe-checks make pipe-check
step pipe-equivalence make pipe-equiv
step pipe-fault-bound make pipe-fault-bound

# The release digests' check on bad inputs, and the rebuilt frozen, ECO, spare-cell, release 1.2
# base-layer and release 1.4 and 1.5 databases against their digests
step release-digest-rejects make release-digest-bad
step release-digests make ssb-synth mend-synth abort-synth release-digest-check \
  "DIGEST_NAMES=e5acq e5acq-eco e5acq-spare e5acq-ssb-base e5acq-mend-base e5acq-abort-base"

collect_background

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
