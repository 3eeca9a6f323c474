#!/bin/sh
# Content stamp of one source, replaced only when the content differs
set -eu
source=$1
stamp=$2
temporary=$stamp.$$

mkdir -p "$(dirname "$stamp")"
md5sum < "$source" > "$temporary" || { rm -f "$temporary"; exit 1; }
if [ ! -e "$stamp" ]; then
    touch -r "$source" "$temporary"
    mv "$temporary" "$stamp"
elif cmp -s "$temporary" "$stamp"; then
    rm "$temporary"
else
    mv "$temporary" "$stamp"
fi
