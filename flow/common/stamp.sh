#!/bin/sh
# =============================================================================
# stamp.sh
# Content stamp that changes only with its inputs
# =============================================================================

# Usage: stamp.sh STAMP INPUT...  An input is a file, or =TEXT for a setting.
# The stamp is rewritten, and so gets a new date, only when the names or
# contents of the inputs differ from last time.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$( (for input in "$@"; do
            echo "$input"
            case $input in
                =*) ;;
                *) cat "$input" || echo missing ;;
            esac
        done) 2>/dev/null | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
fi
