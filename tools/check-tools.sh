#!/bin/bash
# Tool check

set -uo pipefail
cd "$(dirname "$0")"

# Report each program's version and compare it with the table in README.rst
missing=0
for program in gatesyn laypnr poppy eqcheck verilator; do
  if ! command -v "$program" >/dev/null 2>&1; then
    echo "missing $program"
    missing=1
    continue
  fi
  version=$("$program" --version 2>&1 | head -n 1)
  if grep -qF -- "$version" README.rst; then
    echo "found $program: $version"
  else
    echo "found $program: $version, which README.rst does not list"
  fi
done
exit "$missing"
