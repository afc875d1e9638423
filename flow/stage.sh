#!/bin/sh
# Run a flow stage when the content of its inputs changed
# Usage: flow/stage.sh NAME OUTPUT "INPUTS" COMMAND...
# The stamp holds a hash of every input file and of the command line, so a
# stage reruns on new content, not on new dates.
set -e
name=$1
output=$2
inputs=$3
shift 3
# The build folder is $BUILD (make exports it), build/recon by default.
build=${BUILD:-build/recon}
stamp=$build/stamps/$name
mkdir -p $build/stamps $build/logs
hash=$( { for file in $inputs; do sha256sum "$file"; done; echo "$*"; } | sha256sum | cut -c1-16)
if [ -f "$output" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$hash" ]; then
  echo "$name: up to date ($hash)"
  exit 0
fi
echo "$name: running, log $build/logs/$name.log"
start=$(date +%s)
rm -f "$stamp"
if "$@" > "$build/logs/$name.log" 2>&1; then
  echo "$hash" > "$stamp"
  echo "$name: done in $(( $(date +%s) - start )) s"
else
  status=$?
  tail -20 "$build/logs/$name.log"
  echo "$name: FAILED (exit $status), log $build/logs/$name.log"
  exit 1
fi
