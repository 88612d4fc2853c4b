#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift
hash=$(sha256sum -- "$@" | sha256sum | cut -d ' ' -f 1)

# Rewrite the stamp only when the hash moves, so that make sees a new date only then.
if [[ ! -f $stamp || $(<"$stamp") != "$hash" ]]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" >"$stamp"
fi
