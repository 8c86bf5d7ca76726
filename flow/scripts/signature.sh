#!/usr/bin/env bash
# Usage: signature.sh SIGNATURE_FILE [--text SETTINGS] FILE...
# The file is rewritten only when the digest changes, so make rebuilds on
# content and not on the dates of a fresh checkout.
set -euo pipefail

output=$1
shift
settings=""
if [ "${1:-}" = "--text" ]; then
  settings=$2
  shift 2
fi

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "signature.sh: missing input $file" >&2
    exit 1
  fi
done

digest=$( {
  printf '%s\n' "$settings"
  for file in "$@"; do
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
} | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$output")"
if [ -f "$output" ] && [ "$(cat "$output")" = "$digest" ]; then
  exit 0
fi
echo "$digest" > "$output.tmp"
mv "$output.tmp" "$output"
echo "signature.sh: $output changed"
