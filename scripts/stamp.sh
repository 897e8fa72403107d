#!/bin/sh
# Stage stamp: rewritten only when the content of the stage's inputs changes
stamp=$1
shift
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
