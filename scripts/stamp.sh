#!/usr/bin/env bash
# ==============================================================================
# stamp.sh : content hash of a stage's inputs
# ==============================================================================
# stamp.sh STAMP [FILE...] [-- SETTING...]
# Writes STAMP only when the hash of the files' contents and the settings has
# changed, so that make goes by content and not by dates.
set -euo pipefail

stamp=$1
shift
files=()
while (($#)) && [[ $1 != -- ]]; do
    files+=("$1")
    shift
done
(($#)) && shift

for file in "${files[@]}"; do
    [[ -f $file ]] || { echo "stamp.sh: input $file is missing" >&2; exit 1; }
done

mkdir -p "$(dirname "$stamp")"
{
    for file in "${files[@]}"; do
        printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
    for setting in "$@"; do printf 'setting %s\n' "$setting"; done
} > "$stamp.new"

if [[ -f $stamp ]] && cmp -s "$stamp" "$stamp.new"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: $(basename "$stamp") changed"
fi
