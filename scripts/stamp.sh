#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stamp.sh : content stamp of a stage's inputs
# ----------------------------------------------------------------------------
# Usage: scripts/stamp.sh STAMP COMMAND FILE...
#
# The stamp is rewritten only when the command or the content of a file
# changes, so make redoes a stage on content and never on dates alone.
set -euo pipefail

stamp=$1
command=$2
shift 2

mkdir -p "$(dirname "$stamp")"
fresh=$(mktemp "$stamp.XXXXXX")
{
  echo "$command"
  sha256sum "$@"
} > "$fresh"

if cmp -s "$fresh" "$stamp"; then
  rm -f "$fresh"
else
  mv "$fresh" "$stamp"
fi
