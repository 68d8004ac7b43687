#!/usr/bin/env bash
# Prints the key of a stage's inputs: a hash of the content of every file under the paths given (less those after
# --exclude), of the thread count (NUM_CORES) and of the tools' versions (STAGE_TOOLS, a shell command list). Dates play
# no part, so a new checkout of the same content gives the same key. A missing path or a failing tool ends it with an
# error and no key.
set -euo pipefail
paths=()
excluded=()
while [ $# -gt 0 ]; do
  case $1 in
    --exclude) excluded+=("${2:?--exclude needs a path}"); shift 2 ;;
    *) paths+=("$1"); shift ;;
  esac
done
[ ${#paths[@]} -gt 0 ] || { echo "stage_key: no input paths" >&2; exit 1; }
for path in "${paths[@]}" "${excluded[@]}"; do
  [ -e "$path" ] || { echo "stage_key: missing input $path" >&2; exit 1; }
done
tools=$(bash -c "${STAGE_TOOLS:-true}" 2>&1) || { echo "stage_key: tool version command failed: ${STAGE_TOOLS:-}" >&2; exit 1; }
files=$(find "${paths[@]}" -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | LC_ALL=C sort)
for path in "${excluded[@]}"; do
  files=$(grep -v -x -F "$path" <<< "$files" || true)
done
{
  while IFS= read -r file; do
    [ -n "$file" ] && sha256sum "$file"
  done <<< "$files"
  echo "threads ${NUM_CORES:?NUM_CORES not set}"
  echo "$tools"
} | sha256sum | cut -c1-16
