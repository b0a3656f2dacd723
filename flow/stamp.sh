#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "stamp: $1" >&2
  exit 1
}

accept=
if [ "${1:-}" = --accept ]; then
  accept=yes
  shift
fi
[ $# -ge 1 ] || fail "usage: stamp.sh [--accept] STAMP [SETTING ...] -- [FILE or FOLDER ...]"
stamp=$1
shift

settings=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  settings+=("$1")
  shift
done
[ $# -gt 0 ] && shift

# every file, a folder's in name order
files=()
for path in "$@"; do
  if [ -d "$path" ]; then
    mapfile -d '' -t found < <(find "$path" -type f -print0 | LC_ALL=C sort -z)
    files+=("${found[@]}")
  elif [ -f "$path" ]; then
    files+=("$path")
  else
    fail "$path not found"
  fi
done

# settings, then one line per file, named from the repository's root
listing=
for setting in "${settings[@]}"; do
  listing+=$setting$'\n'
done
if [ ${#files[@]} -gt 0 ]; then
  mapfile -t names < <(realpath -s --relative-base="$root" -- "${files[@]}")
  mapfile -t sums < <(sha256sum -- "${files[@]}")
  [ ${#sums[@]} -eq ${#files[@]} ] || fail "cannot read every file of $stamp"
  for index in "${!files[@]}"; do
    listing+="${sums[$index]%% *}  ${names[$index]}"$'\n'
  done
fi

# an unchanged stamp keeps its date; a stamp back at the inputs that the stage last started from
# takes that start's date, so that a dry run after an edit and its undo remakes nothing
built=${stamp%.sha}.built
previous=
[ -f "$stamp" ] && IFS= read -r -d '' previous < "$stamp" || true
if [ ! -f "$stamp" ] || [ "$listing" != "$previous" ]; then
  [ -d "${stamp%/*}" ] || mkdir -p "${stamp%/*}"
  printf '%s' "$listing" > "$stamp.new.$$"
  mv -f "$stamp.new.$$" "$stamp"
  if [ -f "$built" ] && cmp -s "$stamp" "$built"; then
    touch -r "$built" "$stamp"
  fi
fi

# accepted: whatever the stage has made counts as made from these inputs
if [ -n "$accept" ]; then
  cp "$stamp" "$built"
  touch -d @0 "$stamp" "$built"
fi
