#!/bin/sh
# Rewrites STAMP only when the content of the listed inputs has changed, so
# make reruns a stage on new content and not on a new date. Only content
# counts, not paths, so a build folder copied elsewhere stays up to date.
set -eu
stamp=$1
shift

digest=$(for input in "$@"; do sha256sum < "$input"; done | sha256sum | cut -d ' ' -f 1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
