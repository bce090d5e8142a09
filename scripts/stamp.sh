#!/usr/bin/env bash
set -euo pipefail
stamp=$1
shift
digest=$(for input in "$@"; do
  if [ -f "$input" ]; then
    sha256sum "$input"
  else
    printf '%s\n' "$input"
  fi
done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
