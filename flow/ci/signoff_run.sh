#!/usr/bin/env bash
# signoff run, holding an exclusive lock on its output folder for as long as the run and its tools live
set -euo pipefail

out=""
previous=""
for argument in "$@"; do
  case "$argument" in
    --out=*) out="${argument#--out=}" ;;
  esac
  [ "$previous" = "--out" ] && out="$argument"
  previous="$argument"
done
if [ -z "$out" ]; then
  echo "signoff_run: no --out folder given; every run needs a folder of its own" >&2
  exit 2
fi

# The lock stays with the tools that signoff starts, so a run that failed but is still writing keeps its folder.
out="${out%/}"
mkdir -p "$(dirname "$out")"
exec 9>"$out.lock"
if ! flock -n 9; then
  echo "signoff_run: $out is in use by another sign-off run ($out.lock is held); this run was not started" >&2
  exit 1
fi
exec signoff run "$@"
