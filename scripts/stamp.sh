#!/bin/sh
# write the content sum of the given files to STAMP, touching it only when the sum changes,
# so that make redoes a stage when its inputs' content changes, not their dates
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$( (echo "$@"; cat "$@") | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
fi
