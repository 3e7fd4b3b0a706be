#!/usr/bin/env bash
# scripts/eco_faults.sh PATCH SOURCE_DIR OUT_DIR FAULT_PATCH...
# each deliberate bug on a file that the ECO patch touches is carried over to the patched copy
set -uo pipefail
patch_file=$1
source_dir=$2
out=$3
shift 3
mkdir -p "$out"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

touched=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch_file")
status=0
for fault in "$@"; do
  name=$(basename "$fault")
  files=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$fault")
  carried=0
  for file in $files; do
    if echo "$touched" | grep -qx "$file"; then
      carried=1
    fi
  done
  if [ $carried -eq 0 ]; then
    rm -f "$out/$name"
    continue
  fi

  # the bug applied to the patched copies, under the paths of the copies
  rm -rf "$work/a" "$work/b"
  for file in $files; do
    copy=$file
    if echo "$touched" | grep -qx "$file"; then
      copy=$source_dir/$file
    fi
    mkdir -p "$work/a/$(dirname "$file")" "$work/b/$(dirname "$file")"
    cp "$copy" "$work/a/$file"
    cp "$copy" "$work/b/$file"
  done
  if ! patch -p1 -s -f --no-backup-if-mismatch -d "$work/b" < "$fault" > "$work/patch.log" 2>&1; then
    echo "FAIL $name: does not apply to the patched copy, so it must be written again for the ECO"
    cat "$work/patch.log"
    status=1
    continue
  fi
  {
    sed -n '1,/^\(diff \|--- \)/p' "$fault" | sed '$d'
    (cd "$work" && diff -ru a b) | awk -v source="$source_dir" -v touched="$touched" '
      BEGIN { count = split(touched, names, "\n"); for (i = 1; i <= count; i++) copied[names[i]] = 1 }
      /^diff -ru / { next }
      /^(---|\+\+\+) [ab]\// {
        split($2, parts, "/")
        file = substr($2, 3)
        print $1 " " parts[1] "/" (file in copied ? source "/" : "") file
        next
      }
      { print }'
  } > "$out/$name"
  echo "$name: carried over to $(echo "$files" | tr '\n' ' ')"
done
exit $status
