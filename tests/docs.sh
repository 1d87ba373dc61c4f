#!/bin/bash
# every document renders with no message at all, informational ones included
set -e
out=${1:-build/docs}
mkdir -p "$out"
for doc in doc/*.rst runs/*.rst; do
    python3 -m docutils --halt=info --report=info "$doc" "$out/$(basename "$doc" .rst).html"
    echo "rendered $doc"
done
