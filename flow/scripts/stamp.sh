#!/bin/sh
# writes the hash of the named files' contents and the given name=value settings to the stamp,
# and touches the stamp only when the hash changes, so that make reruns a stage on changed content
set -eu
stamp=$1
shift
digest=$(for item in "$@"; do
  case $item in
    *=*) printf '%s\n' "$item" ;;
    *) test -f "$item" || { echo "stamp: $item is missing" >&2; exit 1; }; sha256sum "$item" ;;
  esac
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
