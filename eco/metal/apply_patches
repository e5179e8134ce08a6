#!/usr/bin/env bash
# Metal revision patches
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: eco/metal/apply_patches DIR PATCH..." >&2
  exit 2
fi
dir=$1
shift
command -v patch >/dev/null || { echo "metal patches: FAIL, patch is not installed" >&2; exit 1; }
[ -d "$dir" ] || { echo "metal patches: FAIL, missing $dir" >&2; exit 1; }

# Apply each patch with no fuzz. An offset also fails, because every hunk must land on the
# lines that it was made against.
for file in "$@"; do
  [ -f "$file" ] || { echo "metal patches: FAIL, missing $file" >&2; exit 1; }
  echo "metal patches: applying $file"
  if ! output=$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d "$dir" < "$file" 2>&1); then
    echo "$output" | sed 's/^/  /'
    echo "metal patches: FAIL, $file does not apply to $dir" >&2
    exit 1
  fi
  if echo "$output" | grep -v '^patching file ' | grep -q .; then
    echo "$output" | sed 's/^/  /'
    echo "metal patches: FAIL, $file applies only with an offset" >&2
    exit 1
  fi
  echo "$output" | sed 's/^/  /'
done
