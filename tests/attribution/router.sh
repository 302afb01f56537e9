#!/usr/bin/env bash
# Stands in for the router in these tests: the dump of a database is the
# stored file of the same name. BROKEN_DUMP spoils its third line.
data=$(cd "$(dirname "$0")/../cases/attribution" && pwd)
name=$(basename "$DUMP_DB" .odb)
[ -f "$data/$name.tsv" ] || exit 1
if [ -n "${BROKEN_DUMP:-}" ]; then
  sed '3s/^I\t/I\tbroken\t/' "$data/$name.tsv" > "$DUMP_OUT"
else
  cp "$data/$name.tsv" "$DUMP_OUT"
fi
