#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# cell_metrics_selftest.sh : metric checks must reject spoiled databases
# -----------------------------------------------------------------------------
# Usage: tests/metrics/cell_metrics_selftest.sh DATABASE [OUT_DIR]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
[ $# -ge 1 ] || { echo "usage: cell_metrics_selftest.sh DATABASE [OUT_DIR]"; exit 2; }
database=$1
out_dir=${2:-build/metrics/selftest}
mkdir -p "$out_dir" || exit 2
failures=0

# A case passes when the checks exit non-zero and print the expected line.
expect_fail() {
  local name=$1
  local input=$2
  local pattern=$3
  shift 3
  "$here/cell_metrics.sh" "$input" "$@" > "$out_dir/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -E "$pattern" "$out_dir/$name.log"; then
    echo "selftest $name: rejected ($(grep -m1 -E "$pattern" "$out_dir/$name.log"))"
  else
    echo "selftest $name: NOT rejected, exit $status ($out_dir/$name.log)"
    failures=$((failures + 1))
  fi
}

# =============================================================================
# Inputs
# =============================================================================
[ -f "$database" ] || { echo "selftest: no database at $database"; echo "METRICS SELFTEST FAIL"; exit 1; }

"$here/cell_metrics.sh" "$database" > "$out_dir/good.log" 2>&1
if grep -q -E "^utilization +[0-9.]+%" "$out_dir/good.log" && grep -q -E "^slvt_share +[0-9.]+%" "$out_dir/good.log"; then
  echo "selftest good: figures read from $database"
else
  echo "selftest good: no figures from $database ($out_dir/good.log)"
  failures=$((failures + 1))
fi

head -c 200000 "$database" > "$out_dir/truncated.odb"
for case in all_slvt wide_core; do
  openroad -python -exit "$here/make_bad_database.py" $case "$database" "$out_dir/$case.odb" \
    > "$out_dir/$case.make.log" 2>&1 || { echo "selftest: cannot make the $case database"; failures=$((failures + 1)); }
done

# =============================================================================
# Cases
# =============================================================================
expect_fail missing   "$out_dir/missing.odb"   "^FAIL utilization: no database"
expect_fail truncated "$out_dir/truncated.odb" "^FAIL slvt_share: (openroad ended|cannot read)"
expect_fail all_slvt  "$out_dir/all_slvt.odb"  "^FAIL slvt_share: .* above the 35% ceiling"
expect_fail wide_core "$out_dir/wide_core.odb" "^FAIL utilization: .* is not within"
expect_fail all_slvt_alone "$out_dir/all_slvt.odb" "^FAIL slvt_share: .* above the 35% ceiling" slvt_share
expect_fail unknown_metric "$database" "^FAIL metrics: no metric named slvt" slvt

if [ $failures -eq 0 ]; then
  echo "METRICS SELFTEST PASS"
else
  echo "METRICS SELFTEST FAIL"
  exit 1
fi
