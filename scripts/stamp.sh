#!/usr/bin/env bash
# Build step by content
set -euo pipefail

stamp=$1
log=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -eq 0 ]]; then
    echo "stamp.sh: give STAMP LOG INPUT... -- COMMAND" >&2
    exit 2
fi
shift

# Hash every input by name and content, and the command line itself
for input in "${inputs[@]}"; do
    if [[ ! -f $input ]]; then
        echo "stamp.sh: input $input is missing" >&2
        exit 1
    fi
done
digest=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)

name=$(basename "$stamp" .stamp)
if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
    echo "$name: up to date"
    exit 0
fi

mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! bash -c "$*" >"$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "$name: FAILED after $(( $(date +%s) - start )) s, see $log" >&2
    exit 1
fi
echo "$digest" >"$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
