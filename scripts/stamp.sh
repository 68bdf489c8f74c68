#!/bin/sh
# Content stamp
# Rewrites OUT only when the checksum of the named files changes, so that make
# redoes a stage on a change of content and never on a change of date alone.
set -e
out=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done
mkdir -p "$(dirname "$out")"
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$out" ] && [ "$(cat "$out")" = "$new" ]; then
    exit 0
fi
echo "$new" > "$out"
echo "stamp: $out changed"
