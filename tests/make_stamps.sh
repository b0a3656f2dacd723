#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/make_stamps
patch_file=
stubs=$root/tests/stamps

fail() {
  echo "make stamps: $1" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case $1 in
    --build) work=$(realpath -m "$2") ;;
    --patch) patch_file=$(realpath "$2") ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done

# the stand-in builds take no flag or setting of a make that runs this script
unset MAKEFLAGS MFLAGS MAKELEVEL REVISION BUILD NUM_CORES RTL_DIR CHEST_PINS STAMPS_ACCEPT

# tools and inputs
for tool in make patch sha256sum cmp realpath find; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in ${patch_file:+"$patch_file"} "$stubs"/{openroad,yosys,klayout,klayout_python,orfs.mk}; do
  [ -f "$file" ] || fail "$file not found"
done

# a small platform and the sign-off helpers, in place of the real ones
rm -rf "$work"
mkdir -p "$work"
kit=$work/orfs
mkdir -p "$kit"/{scripts,util} "$kit"/platforms/asap7/{lef,lib,gds,KLayout}
cp "$stubs/orfs.mk" "$kit/Makefile"
for file in scripts/synth.tcl util/def2stream.py platforms/asap7/config.mk platforms/asap7/lef/cells.lef \
  platforms/asap7/lib/cells.lib platforms/asap7/gds/cells.gds platforms/asap7/KLayout/asap7.lyt; do
  echo "$file" > "$kit/$file"
done
echo "# helpers" > "$work/sdc.tcl"
export CHEST_STUB_LOG=$work/stages.log

# a checkout: the files that the flow reads, all dated now, its build/ a link to the shared folder
checkout() {
  local folder=$work/$1
  rm -rf "$folder"
  mkdir -p "$folder"
  (cd "$root" && cp -r Makefile flow constraints rtl eco "$folder/")
  if [ -n "$patch_file" ]; then
    patch -d "$folder" -p1 --batch --forward --quiet < "$patch_file" || fail "$patch_file does not apply"
  fi
  mkdir -p "$work/build"
  ln -s "$work/build" "$folder/build"
}

run_make() {
  local folder=$work/$1
  shift
  make -C "$folder" --no-print-directory OPENROAD="$stubs/openroad" YOSYS="$stubs/yosys" KLAYOUT="$stubs/klayout" \
    KLAYOUT_PYTHON="$stubs/klayout_python" FLOW_HOME="$kit" CHEST_SIGNOFF_SDC="$work/sdc.tcl" "$@"
}

# a make that fails leaves a mark, since the lists below are read in subshells
broken() {
  echo "make stamps: $1" >&2
  touch "$work/broken"
  echo "broken"
}

# stages that make -n would run, as build:stage; each stage's recipe first copies its stamp to .built
planned() {
  local output
  output=$(run_make "$@" -n 2>&1) || { echo "$output" >&2; broken "make -n $* failed"; return; }
  grep -oE '[A-Za-z_-]+/stamps/[a-z0-9_]+\.built' <<< "$output" | sed 's|/stamps/|:|; s|\.built$||' | sort -u || true
}

# stages that the stubs ran
ran() {
  : > "$CHEST_STUB_LOG"
  run_make "$@" > "$work/make.log" 2>&1 || { cat "$work/make.log" >&2; broken "make $* failed"; return; }
  sort -u "$CHEST_STUB_LOG"
}

failures=0
expect() {
  local what=$1 expected actual
  expected=$(tr ' ' '\n' <<< "$2" | sed '/^$/d' | sort -u)
  actual=$3
  if [ "$expected" = "$actual" ]; then
    echo "$what: ${expected//$'\n'/ }"
  else
    echo "$what: expected [${expected//$'\n'/ }], got [${actual//$'\n'/ }]"
    failures=$((failures + 1))
  fi
}

goals="place route"
prefix() {
  sed "s/[a-z_][a-z_]*/$1:&/g" <<< "$2"
}
to_route_a=$(prefix chest "synth floorplan scan_swap pdn global_place scan_stitch place place_picture clock_tree cts global_route
  detail_route extract eco eco_extract eco2 final klayout_tech gds final_picture")
after_eco_a=$(prefix chest "eco eco_extract eco2 final gds final_picture")

# whole build from one checkout
checkout first
expect "first checkout, every stage made" "$to_route_a" "$(ran first $goals)"
expect "first checkout, nothing left" "" "$(planned first $goals)"

# another checkout of the same sources, on the same build folder
checkout second
expect "fresh checkout, nothing planned" "" "$(planned second $goals)"
expect "fresh checkout, nothing made" "" "$(ran second $goals)"

# a script edit, its undo, and the edit made
cp "$work/second/flow/eco.tcl" "$work/eco.tcl"
echo "# edited" >> "$work/second/flow/eco.tcl"
expect "eco.tcl edited, make -n route" "$after_eco_a" "$(planned second route)"
cp "$work/eco.tcl" "$work/second/flow/eco.tcl"
expect "eco.tcl edited and undone" "" "$(planned second $goals)"
echo "# edited" >> "$work/second/flow/eco.tcl"
expect "eco.tcl edited, made" "$after_eco_a" "$(ran second $goals)"
expect "eco.tcl edited, nothing left" "" "$(planned second $goals)"

# an RTL edit remakes synthesis and all after it, the technology file aside
rtl=$(find "$work/second/rtl" -name '*.sv' | sort | head -1)
echo "// edited" >> "$rtl"
after_synth_a="${to_route_a/chest:klayout_tech/}"
expect "RTL edited, make -n" "$after_synth_a" "$(planned second $goals)"
expect "RTL edited, made" "$after_synth_a" "$(ran second $goals)"

# a setting of every stage, and back
expect "NUM_CORES changed" "$to_route_a" "$(planned second $goals NUM_CORES=3)"
expect "NUM_CORES back" "" "$(planned second $goals)"

# the ECO's route of the changed nets only, and back
expect "CHEST_ECO_ROUTE=die" "$after_eco_a" "$(planned second $goals CHEST_ECO_ROUTE=die)"
expect "CHEST_ECO_ROUTE back to its default" "" "$(planned second $goals)"

# a build from before the stamps, taken as it stands
rm -rf "$work/build/chest/stamps"
expect "stamps removed" "$to_route_a" "$(planned second $goals)"
run_make second stamps-accept > "$work/accept.log" 2>&1 || { cat "$work/accept.log"; fail "make stamps-accept failed"; }
expect "stamps accepted" "" "$(planned second $goals)"
echo "# edited" >> "$work/second/flow/final.tcl"
expect "final.tcl edited after the stamps were accepted" "$(prefix chest "final gds final_picture")" "$(planned second $goals)"

# revision B: its netlist is a copy of A's, and follows its content
b_place=$(prefix chest-b "floorplan scan_swap pdn global_place scan_stitch place place_picture")
expect "revision B placed" "$b_place" "$(ran second REVISION=B place)"
expect "revision B, nothing left" "" "$(planned second REVISION=B place)"
echo "# edited" >> "$work/second/flow/config.mk"
expect "config.mk edited, revision B plans A's synthesis" "chest:synth" "$(planned second REVISION=B place)"
expect "config.mk edited, the same netlist leaves B" "chest:synth" "$(ran second REVISION=B place)"
echo "// edited" >> "$rtl"
expect "RTL edited, revision B made after A's synthesis" "chest:synth $b_place" "$(ran second REVISION=B place)"
expect "RTL edited, revision B, nothing left" "" "$(planned second REVISION=B place)"

[ ! -e "$work/broken" ] || fail "a make run above failed"
[ $failures -eq 0 ] || fail "$failures of the expectations above failed"
echo "make stamps: passed"
