#!/usr/bin/env bash
# Fail when a make file expands a variable before anything defines it
# Usage: check_makefile.sh MAKEFILE [TARGET]
# make reads the whole file, expanding every simple assignment and every
# target and prerequisite list as it goes, and --warn-undefined-variables
# names each variable that was still undefined there. TARGET (default FORCE,
# an empty rule) is only planned, with -n, so no recipe runs.
set -uo pipefail
makefile=$1
target=${2:-FORCE}
output=$(make -f "$makefile" -n --warn-undefined-variables "$target" 2>&1)
status=$?
warnings=$(grep "undefined variable" <<< "$output")
if [ -n "$warnings" ]; then
  echo "$warnings"
  echo "MAKEFILE FAIL: $makefile expands a variable before it is defined"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "$output" | tail -5
  echo "MAKEFILE FAIL: make -n $target stopped with status $status"
  exit 1
fi
echo "makefile: $makefile expands no variable before its definition"
