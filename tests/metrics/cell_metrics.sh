#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# cell_metrics.sh : utilization and SLVT share of a database
# -----------------------------------------------------------------------------
# Usage: tests/metrics/cell_metrics.sh DATABASE [METRIC ...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
[ $# -ge 1 ] || { echo "usage: cell_metrics.sh DATABASE [METRIC ...]"; echo "FAIL metrics: no database given"; exit 1; }
database=$1
shift
metrics=("$@")
[ ${#metrics[@]} -gt 0 ] || metrics=(utilization slvt_share)
status=0

# OpenROAD aborts on a damaged database before Python can report it, so the
# exit status is turned into a verdict here.
for metric in "${metrics[@]}"; do
  [ -f "$here/$metric.py" ] || { echo "FAIL metrics: no metric named $metric"; status=1; continue; }
  output=$(openroad -python -exit "$here/$metric.py" "$database" 2>&1)
  code=$?
  echo "$output" | grep -E "^($metric|row density|left out|PASS $metric|FAIL $metric)"
  if [ $code -ne 0 ]; then
    echo "$output" | grep -q "^FAIL $metric" || echo "FAIL $metric: openroad ended with status $code on $database"
    status=1
  elif ! echo "$output" | grep -q "^PASS $metric"; then
    echo "FAIL $metric: no verdict from $metric.py"
    status=1
  fi
done

exit $status
