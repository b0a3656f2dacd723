#!/bin/bash
# The ECO's repair routes (flow/eco.tcl) on the flow's small example design, routed here by the
# stock flow: each kind of guide routes, and guides that the router cannot join stop it cleanly
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/eco_repair
eco=$root/flow/eco.tcl

fail() {
  echo "eco repair: $1" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case $1 in
    --build) work=$(realpath -m "$2") ;;
    --eco) eco=$(realpath "$2") ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
unset MAKEFLAGS MFLAGS MAKELEVEL

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
design=$FLOW_HOME/designs/asap7/gcd/config.mk
for tool in make openroad yosys; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$design" ] || fail "$design not found"

mkdir -p "$work"
database=$work/orfs/results/asap7/gcd/base/5_route.odb
if [ ! -f "$database" ]; then
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$design" WORK_HOME="$work/orfs" NUM_CORES=2 route \
    > "$work/orfs.log" 2>&1 || { tail -20 "$work/orfs.log"; fail "the example design did not route"; }
fi
[ -f "$database" ] || fail "$database not made"

status=0
for mode in wire global bad bad_then_global open; do
  if CHEST_ECO_TCL=$eco CHEST_TEST_DB=$database CHEST_TEST_OUT=$work/$mode CHEST_TEST_MODE=$mode \
      openroad -exit -no_init -no_splash "$root/tests/eco_repair.tcl" > "$work/$mode.log" 2>&1 \
      && grep -q "^eco repair test: PASS $mode\$" "$work/$mode.log"; then
    echo "eco repair: $mode passed"
  else
    tail -5 "$work/$mode.log"
    echo "eco repair: $mode FAILED"
    status=1
  fi
done
exit $status
