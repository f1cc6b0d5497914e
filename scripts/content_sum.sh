#!/bin/sh
# Rewrite the stamp only when the content of its inputs changes, so that
# make redoes a stage on a change of content and never on a date alone.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "content_sum: missing input $input" >&2
    exit 1
  fi
done
fresh=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$fresh" ]; then
  echo "$fresh" > "$stamp"
fi
