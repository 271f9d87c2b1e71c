#!/usr/bin/env bash
# ============================================================================
# eco_sources.sh : patched copy of the sources for an ECO
# ============================================================================
# Usage: eco_sources.sh DEST PATCH...
# The copy is built beside DEST and moved into place only once every patch
# has applied, so a failed patch never leaves a half-patched copy.

set -euo pipefail
dest=$1
shift

staging=$dest.staging
rm -rf "$staging"
mkdir -p "$staging"
cp -r rtl tb tests sim model "$staging"/

for patch in "$@"; do
    patch -p1 -s --no-backup-if-mismatch -d "$staging" < "$patch"
done

rm -rf "$dest"
mv "$staging" "$dest"
echo "eco_sources: $# patches applied in $dest"
