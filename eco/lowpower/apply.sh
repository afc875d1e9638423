#!/bin/sh
# Copy release 1.3's patched RTL and bench and apply release 1.4's patches
# Usage: eco/lowpower/apply.sh FROM BUILD "RTL_PATCHES" "TB_PATCHES"
# FROM is release 1.3's patched copy (make eco2-source), so release 1.4 is
# release 1.1's RTL with the patches of releases 1.1, 1.3 and 1.4, in order.
set -e
from=$1
build=$2
rm -rf "$build/rtl" "$build/tb"
mkdir -p "$build"
cp -r "$from/rtl" "$build/rtl"
cp -r "$from/tb" "$build/tb"
for patch in $3; do
  echo "apply: $patch"
  patch --no-backup-if-mismatch -s -F0 -d "$build/rtl" -p1 < "$patch"
done
for patch in $4; do
  echo "apply: $patch"
  patch --no-backup-if-mismatch -s -F0 -d "$build/tb" -p1 < "$patch"
done
