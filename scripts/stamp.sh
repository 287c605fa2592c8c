#!/bin/sh
# Input stamp

# Usage: stamp.sh STAMP FILE...  with the settings in $STAMP_TEXT.
# Rewrite STAMP only when the inputs' content or the settings changed, so a
# stage that depends on it reruns on content and not on file dates.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
fresh="$stamp.new"
{
  printf '%s\n' "${STAMP_TEXT:-}"
  sha256sum "$@"
} > "$fresh"
if cmp -s "$fresh" "$stamp"; then
  rm -f "$fresh"
else
  mv "$fresh" "$stamp"
  echo "stamp: inputs of $(dirname "$stamp") changed"
fi
