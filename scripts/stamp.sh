#!/usr/bin/env bash
# Content stamp for make
# Rewrites the stamp only when the inputs' content changes, so a fresh
# checkout with new file dates does not redo a stage whose inputs are the same.
set -euo pipefail
stamp="$1"
shift
mkdir -p "$(dirname "$stamp")"
digest="$(sha256sum "$@" | sha256sum | cut -d' ' -f1)"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
    echo "stamp: $stamp changed"
fi
