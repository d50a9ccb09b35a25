#!/bin/sh
# Copy of a source file with one line changed: one_line_copy.sh SOURCE SED_SCRIPT COPY
set -e
sed "$2" "$1" > "$3"
changed=$(diff "$1" "$3" | grep -c '^<' || true)
if [ "$changed" != 1 ]; then
  echo "the copy of $1 changes $changed lines, not one"
  exit 2
fi
