#!/bin/sh
# =============================================================================
# stamp.sh
# Content stamp that changes only with its inputs
# =============================================================================

# Usage: stamp.sh STAMP FILE...  The stamp is rewritten, and so gets a new
# date, only when the names or contents of the files differ from last time.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$( (for file in "$@"; do echo "$file"; cat "$file" || echo missing; done) 2>/dev/null | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
fi
