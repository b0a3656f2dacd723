#!/bin/bash
set -euo pipefail

released=
views=
files=(chest.lef chest_pins.txt chest_{func,shift}_{ss,tt,ff}.sdc)

fail() {
  echo "abstract equal: $1" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case $1 in
    --released) released=$2 ;;
    --views) views=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
[ -n "$released" ] && [ -n "$views" ] || fail "usage: abstract_equal.sh --released DIR --views DIR"
for tool in cmp sed; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# every view byte for byte; the first differing line is printed
failures=0
for name in "${files[@]}"; do
  for file in "$released/$name" "$views/$name"; do
    [ -s "$file" ] || fail "$file not found or empty"
  done
  if cmp -s "$released/$name" "$views/$name"; then
    echo "$name: equal to the released view ($(wc -l < "$views/$name") lines)"
    continue
  fi
  failures=$((failures + 1))
  report=$(cmp "$released/$name" "$views/$name" 2>&1 || true)
  line=$(sed -n 's/.* line \([0-9]*\).*/\1/p' <<< "$report")
  if [[ $report == *EOF* ]] || [ -z "$line" ]; then
    echo "FAIL $name is not the released view: $report"
  else
    echo "FAIL $name differs from the released view from line $line:"
    echo "  released: $(sed -n "${line}p" "$released/$name")"
    echo "  this:     $(sed -n "${line}p" "$views/$name")"
  fi
done

[ $failures -eq 0 ] || fail "$failures of ${#files[@]} views differ from $released"
echo "abstract equal: passed, ${#files[@]} views as released"
