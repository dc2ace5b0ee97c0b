#!/bin/sh
# Digest of a stage's inputs, rewritten only when it changes so that make goes by content
out=$1
shift
mkdir -p "$(dirname "$out")"
for file in "$@"; do
    if [ -f "$file" ]; then
        printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d ' ' -f 1)"
    else
        printf '%s missing\n' "$file"
    fi
done > "$out.new"
if cmp -s "$out.new" "$out"; then rm -f "$out.new"; else mv "$out.new" "$out"; fi
