#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/docs"
mkdir -p "$out"

if ! python3 -c "import docutils" 2>/dev/null; then
    echo "check_docs: docutils is not installed" >&2
    exit 2
fi

if [ "$#" -eq 0 ]; then
    set -- "$root"/doc/*.rst
fi

# a warning fails the document, and so does any message left in its log
status=0
for source in "$@"; do
    name=$(basename "$source" .rst)
    log="$out/$name.log"
    if python3 -m docutils --report=warning --halt=warning --exit-status=warning \
        --no-datestamp --no-generator "$source" "$out/$name.html" >"$log" 2>&1 \
        && [ ! -s "$log" ]; then
        echo "ok      $source"
    else
        echo "FAILED  $source"
        cat "$log" >&2
        status=1
    fi
done
exit $status
