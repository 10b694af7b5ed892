#!/bin/sh
# Content stamp

# Rewrite STAMP only when the hash of the files changes, so that make's date
# check follows their content. Print the stamp's name for $(shell).
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hash=$(sha256sum "$@" 2>&1 | sha256sum)
if [ "$(cat "$stamp" 2>/dev/null)" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
echo "$stamp"
