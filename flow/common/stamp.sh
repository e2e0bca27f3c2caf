#!/bin/bash
# stamp.sh KEY WORDS FILE...
# KEY takes the sha256 of WORDS and of the files' contents, and is rewritten only when
# that changes, so make rebuilds by content while the build cache outlives the checkout
set -o pipefail
key=$1
words=$2
shift 2
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: $file is missing" >&2
        exit 1
    fi
done
sum=$( { printf '%s\n' "$words"; for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done; } | sha256sum | cut -c1-64) || exit 1
if [ -f "$key" ] && [ "$(cat "$key")" = "$sum" ]; then
    exit 0
fi
mkdir -p "$(dirname "$key")"
printf '%s\n' "$sum" > "$key"
