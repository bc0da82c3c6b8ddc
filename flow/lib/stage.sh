#!/bin/sh
# stage.sh NAME OUTPUT LOG -- INPUT... -- COMMAND...
# runs COMMAND unless OUTPUT exists and was made from inputs of the same content by the same command.
set -eu

name=$1
output=$2
log=$3
shift 3
if [ "$1" != "--" ]; then
    echo "stage.sh: expected -- after the log file" >&2
    exit 2
fi
shift

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "$name: input $1 is missing" >&2
        exit 1
    fi
    inputs="$inputs $1"
    shift
done
if [ $# -eq 0 ]; then
    echo "stage.sh: no command" >&2
    exit 2
fi
shift

stamp=$output.hash
hash=$(
    for file in $(printf '%s\n' $inputs | sort -u); do
        printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
    printf '%s\n' "$*"
)
hash=$(printf '%s' "$hash" | sha256sum | cut -d' ' -f1)

if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: up to date"
    exit 0
fi

mkdir -p "$(dirname "$output")" "$(dirname "$log")"
rm -f "$stamp" "$output"
echo "$name: running, log in $log"
start=$(date +%s)
if "$@" > "$log" 2>&1; then
    if [ ! -e "$output" ]; then
        echo "$name: finished without writing $output" >&2
        exit 1
    fi
    echo "$hash" > "$stamp"
    echo "$name: done in $(( $(date +%s) - start )) s"
else
    status=$?
    tail -n 30 "$log" >&2
    echo "$name: failed with status $status after $(( $(date +%s) - start )) s" >&2
    exit 1
fi
