#!/usr/bin/env bash
# Usage: flow/boundary/selftest.sh BUILDDIR
# The boundary check must pass the clean case and fail each planted fault.
set -uo pipefail
out=$1
check=flow/boundary/check_boundary.py
wrappers=$(ls rtl/wrap/*.sv)
status=0

python3 $check --top boundary_clean --json "$out/clean.json" tests/cases/boundary_clean.sv $wrappers || status=1
for fault in primitive derived_clock; do
  if python3 $check --top boundary_$fault --json "$out/$fault.json" tests/cases/boundary_$fault.sv $wrappers; then
    echo "boundary self-test: planted $fault was not caught"
    status=1
  else
    echo "boundary self-test: planted $fault caught"
  fi
done
exit $status
