#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/checks/reset_state
patch_file=
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "reset state: $1" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case $1 in
    --build) build=$2 ;;
    --patch) patch_file=$(realpath "$2") ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done

# tools and inputs
for tool in iverilog vvp python3 patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
cell_models=("$models"/asap7sc7p5t_SEQ_RVT_TT_*.v)
for file in "$root/design.json" ${patch_file:+"$patch_file"} "${cell_models[@]}" "$root"/macros/*.sv; do
  [ -f "$file" ] || fail "$file not found"
done
mapfile -t files < <(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' "$root/design.json")
[ ${#files[@]} -gt 0 ] || fail "design.json lists no files"

# copy of the design, patched when a patch is given
rm -rf "$build/source"
mkdir -p "$build/source"
(cd "$root" && cp --parents "${files[@]}" "$build/source") || fail "design files missing"
if [ -n "$patch_file" ]; then
  patch -d "$build/source" -p1 --batch --forward < "$patch_file" > "$build/patch.log" 2>&1 \
    || { cat "$build/patch.log"; fail "$patch_file does not apply"; }
  cat "$build/patch.log"
fi

# Icarus takes no slice of an unpacked array on a port, so the copy names both elements
sed -i "s/(row_value\[2\*half:2\*half+1\])/('{row_value[2*half], row_value[2*half+1]})/" \
  "$build/source/rtl/chest_pursuit.sv"

# compile
# "sorry" lines on constant selects and on the clock gate's timing checks are harmless
iverilog -g2012 -s reset_state_tb -o "$build/reset_state.vvp" "$root/checks/reset_state_tb.sv" \
  "${files[@]/#/$build/source/}" "$root"/macros/*.sv "${cell_models[@]}" > "$build/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone\|sorry: constant selects' "$build/compile.log" | tail -20; fail "compile failed"; }
! grep 'warning: Port .* expects' "$build/compile.log" || fail "the bench's ports differ from the design's"

# reset and run
status=0
timeout 300 vvp -n "$build/reset_state.vvp" > "$build/reset_state.log" 2>&1 || status=$?
grep -v '\$finish called' "$build/reset_state.log" || true
[ $status -ne 124 ] || fail "simulation timed out after 300 s"
[ $status -eq 0 ] && grep -qx 'reset state: passed' "$build/reset_state.log" \
  || fail "failed (exit status $status)"
