#!/usr/bin/env bash
# ============================================================================
# apply.sh
# Patched copy of the tree for ECO 1
# ============================================================================

set -euo pipefail

eco_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$eco_dir/../.." && pwd)

if [ $# -ne 1 ]; then
  echo "usage: $0 DEST" >&2
  exit 2
fi
dest=$1

if [ -e "$dest" ] && [ -n "$(ls -A "$dest")" ]; then
  echo "apply.sh: $dest is not empty" >&2
  exit 1
fi

# Patches, in order
# Each patch may touch only its own folders, so that the lanes and the
# released bench stay as they are unless bench.patch changes the bench.
patches=(rtl.patch model.patch)
allowed=("rtl/top/" "model/")
if [ -f "$eco_dir/bench.patch" ]; then
  patches+=(bench.patch)
  allowed+=("")
fi

for index in "${!patches[@]}"; do
  name=${patches[$index]}
  file=$eco_dir/$name
  if [ ! -s "$file" ]; then
    echo "apply.sh: $file is missing or empty" >&2
    exit 1
  fi

  targets=$(grep -E '^\+\+\+ ' "$file" | awk '{print $2}' | sed 's|^b/||')
  if [ -z "$targets" ]; then
    echo "apply.sh: $name holds no file" >&2
    exit 1
  fi
  for target in $targets; do
    case $target in
      "${allowed[$index]}"*) ;;
      *)
        echo "apply.sh: $name touches $target, outside ${allowed[$index]}" >&2
        exit 1
        ;;
    esac
  done
done

# Copy
mkdir -p "$dest"
for item in rtl model tb tests scripts constraints design.json Makefile; do
  cp -a "$root/$item" "$dest/"
done
echo "copied rtl model tb tests scripts constraints design.json Makefile from $root to $dest"

# The Makefile's sim target expects build/sim to exist
mkdir -p "$dest/build/sim"

# Apply
for name in "${patches[@]}"; do
  file=$eco_dir/$name

  # Fuzz 0 makes a hunk fail unless every context line matches
  if ! log=$(patch -d "$dest" -p1 --forward --no-backup-if-mismatch --fuzz=0 \
               --reject-file=- -i "$file" 2>&1); then
    echo "$log" >&2
    echo "apply.sh: $name did not apply; $dest is incomplete" >&2
    exit 1
  fi
  if grep -v '^patching file ' <<<"$log" | grep -qiE 'fuzz|failed|reject|ignored'; then
    echo "$log" >&2
    echo "apply.sh: $name applied with fuzz or rejects; $dest is incomplete" >&2
    exit 1
  fi
  echo "applied $name ($(sha256sum "$file" | cut -c1-16))"
  sed 's/^/  /' <<<"$log"
done

echo "patched copy ready in $dest"
