#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/checks/scan_shift
database=$root/build/chest/place.odb
chains=$root/build/chest/scan_chains.txt
edit=
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
openroad=${OPENROAD:-openroad}

fail() {
  echo "scan shift: $1" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case $1 in
    --build) build=$2 ;;
    --database) database=$2 ;;
    --chains) chains=$2 ;;
    --edit) edit=$(realpath "$2") ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done

# tools and inputs
for tool in "$openroad" iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
cell_models=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$models/empty.v")
for file in "$database" "$chains" ${edit:+"$edit"} "${cell_models[@]}" "$root"/macros/*.sv; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$build"

# netlist from the database
SCAN_DATABASE=$(realpath "$database") SCAN_CHAINS=$(realpath "$chains") SCAN_EDIT=$edit SCAN_NETLIST=$build/chest.v \
  timeout 600 "$openroad" -exit -no_init -no_splash "$root/checks/scan_netlist.tcl" > "$build/netlist.log" 2>&1 \
  || { tail -20 "$build/netlist.log"; fail "no netlist from $database"; }
grep '^chain' "$build/netlist.log" || true

# cell models under every threshold flavor
# every flop output is delayed by 50 ps in the copies, because in a zero-delay simulation a flop
# behind a clock gate would otherwise take its neighbor's new value in the same edge
for flavor in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
      -e 's/^\tbuf (\(QN\?\), int_fwire_/\tbuf #0.05 (\1, int_fwire_/' "${cell_models[@]}"
done > "$build/cells.v"
grep -q 'SDFHx1_ASAP7_75t_R' "$build/cells.v" && grep -q 'buf #0.05 (QN' "$build/cells.v" \
  || fail "the flop models in $models are not of the expected form"

# compile
# the kit's clock gate timing checks give "sorry: ifnone" lines, which are harmless
iverilog -g2012 -s scan_shift_tb -o "$build/scan_shift.vvp" "$root/checks/scan_shift_tb.sv" \
  "$build/chest.v" "$build/cells.v" "$root"/macros/*.sv > "$build/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$build/compile.log" | tail -20; fail "compile failed"; }
! grep 'warning: Port .* expects' "$build/compile.log" || fail "the bench's ports differ from the design's"

# shift
status=0
timeout 900 vvp -n "$build/scan_shift.vvp" +order="$(realpath "$chains")" > "$build/shift.log" 2>&1 || status=$?
grep -v '\$finish called' "$build/shift.log" || true
[ $status -ne 124 ] || fail "simulation timed out after 900 s"
[ $status -eq 0 ] && grep -qx 'scan shift: passed' "$build/shift.log" \
  || fail "failed on $database (exit status $status)"
