#!/usr/bin/env bash
# Released files against their checksums
#
# usage: scripts/check_released.sh SUMS BUILD_DIR
set -uo pipefail

sums=$1
build=$2
if [[ ! -f $sums ]]; then
  echo "check_released: FAIL cannot run, $sums is missing"
  exit 1
fi

# Compare each listed file's SHA-256 with the released one
checked=0
failed=0
while read -r wanted path; do
  case "$wanted" in ''|'#'*) continue ;; esac
  if [[ ! $wanted =~ ^[0-9a-f]{64}$ || -z $path ]]; then
    echo "check_released: FAIL unreadable line in $sums: $wanted $path"
    exit 1
  fi
  checked=$((checked + 1))
  if [[ ! -f $build/$path ]]; then
    echo "check_released: FAIL $path is missing from $build"
    failed=$((failed + 1))
    continue
  fi
  found=$(sha256sum "$build/$path" | cut -d' ' -f1)
  if [[ $found == "$wanted" ]]; then
    echo "check_released: pass $path ${found:0:16}"
  else
    echo "check_released: FAIL $path is ${found:0:16}, released ${wanted:0:16}"
    failed=$((failed + 1))
  fi
done <"$sums"

if [[ $checked -eq 0 ]]; then
  echo "check_released: FAIL no file listed in $sums"
  exit 1
fi
if [[ $failed -ne 0 ]]; then
  echo "check_released: $failed of $checked files differ from the release"
  exit 1
fi
echo "check_released: all $checked files equal the release"
