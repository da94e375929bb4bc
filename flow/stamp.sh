#!/usr/bin/env bash
# Rewrites a stage's input hash only when its settings or input contents change
set -euo pipefail

out=$1
settings=$2
shift 2

for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$out")"
hash=$({ printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [[ ! -f $out || $(cat "$out") != "$hash" ]]; then
  echo "$hash" > "$out"
fi
