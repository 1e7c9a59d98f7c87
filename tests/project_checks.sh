#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# project_checks.sh : project checks of make signoff against the pending list
# ----------------------------------------------------------------------------
# Usage: tests/project_checks.sh [--pending FILE] KEY=TARGET ...
# Each TARGET is made on its own. A failed check whose KEY stands as a row of
# the pending list is open; an unlisted failure, or a listed check that
# passes, fails the run, as in the signoff command's own verdict.
set -uo pipefail

pending=signoff/pending
if [ "${1:-}" = --pending ]; then
  pending=$2
  shift 2
fi
make_command=${MAKE:-make}

if [ ! -r "$pending" ]; then
  echo "project_checks: cannot read $pending"
  echo "CHECKS FAIL"
  exit 1
fi
if [ $# -eq 0 ]; then
  echo "project_checks: no check given"
  echo "CHECKS FAIL"
  exit 1
fi

passed=()
open=()
failed=()

for entry in "$@"; do
  key=${entry%%=*}
  target=${entry#*=}
  if [ -z "$key" ] || [ "$key" = "$entry" ] || [ -z "$target" ]; then
    echo "project_checks: '$entry' is not KEY=TARGET"
    failed+=("$entry")
    continue
  fi

  # Rows are 'KEY reason'; comment lines start with #.
  row=$(awk -v key="$key" '$1 == key { print; exit }' "$pending")

  echo "=== $key: make $target"
  if $make_command "$target"; then
    if [ -n "$row" ]; then
      echo "=== $key: passes, but $pending still lists it; remove the row"
      failed+=("$key")
    else
      echo "=== $key: pass"
      passed+=("$key")
    fi
  else
    if [ -n "$row" ]; then
      echo "=== $key: open, listed in $pending"
      echo "    $row"
      open+=("$key")
    else
      echo "=== $key: FAIL"
      failed+=("$key")
    fi
  fi
done

echo "passed: ${passed[*]:-none}"
echo "open:   ${open[*]:-none}"
echo "failed: ${failed[*]:-none}"
if [ ${#failed[@]} -gt 0 ]; then
  echo "CHECKS FAIL"
  exit 1
fi
if [ ${#open[@]} -gt 0 ]; then
  echo "CHECKS OPEN"
else
  echo "CHECKS PASS"
fi
