#!/usr/bin/env bash
# stamp.sh STAMP INPUT...: the stamp of a stage holds one digest over its inputs' content (a name
# alone where no file stands) and its command file, STAMP.command. Make reruns the stage when the
# stamp is newer than its result, so the stamp is rewritten only when the digest changes. At each
# change the list that the digest was taken over goes to STAMP.inputs and the command to
# STAMP.command.used, the ones before to STAMP.inputs.prev and STAMP.command.prev: a diff of the
# two pairs names the input or command line that made the stage run again.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
list=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$list"' EXIT
for input in "$@"; do
  if [ -f "$input" ]; then
    sha256sum "$input"
  else
    printf '%s\n' "$input"
  fi
done > "$list"
digest=$(sha256sum < "$list" | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  if [ -f "$stamp.inputs" ]; then mv "$stamp.inputs" "$stamp.inputs.prev"; fi
  cp "$list" "$stamp.inputs"
  if [ -f "$stamp.command" ]; then
    if [ -f "$stamp.command.used" ]; then mv "$stamp.command.used" "$stamp.command.prev"; fi
    cp "$stamp.command" "$stamp.command.used"
  fi
  echo "$digest" > "$stamp"
fi
