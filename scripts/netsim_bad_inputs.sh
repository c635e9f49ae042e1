#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

netlist=${1:?usage: scripts/netsim_bad_inputs.sh NETLIST [DESIGN_FILE]}
design=${2:-design.json}
work=build/netsim/bad
mkdir -p "$work"
missed=0

# every check must fail for the fault planted in its bad input

expect_failure() {
  local name=$1 expected=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "$name: the check passed on its bad input"
    missed=1
  elif ! grep -q -- "$expected" "$work/$name.log"; then
    echo "$name: failed without '$expected', see $work/$name.log"
    missed=1
  else
    echo "$name: caught ($(tail -n 1 "$work/$name.log"))"
  fi
}

# patched netlists
python3 tests/cases/scan_bad.py "$netlist" "$work/scan_hold.v" --fault hold || exit 1
python3 tests/cases/scan_bad.py "$netlist" "$work/scan_cut.v" --fault cut || exit 1
python3 tests/cases/mbist_bad.py "$netlist" "$work/mbist_address.v" || exit 1
python3 tests/cases/fourstate_bad.py "$netlist" "$work/fourstate_noreset.v" || exit 1

expect_failure scan_hold "chain 2 gave" python3 scripts/scan_shift_sim.py "$work/scan_hold.v" --work "$work/scan_hold"
expect_failure scan_cut "chain 5 ends after" python3 scripts/scan_shift_sim.py "$work/scan_cut.v" --work "$work/scan_cut"
expect_failure mbist_address "clean run: mbist_fail is 0*100000000," python3 scripts/mbist_sim.py "$work/mbist_address.v" --work "$work/mbist_address"
expect_failure fourstate_noreset "first pred0_valid" python3 scripts/fourstate_sim.py "$work/fourstate_noreset.v" --design "$design" --work "$work/fourstate_noreset"
expect_failure vt_share_over "SLVT 2 of 7" python3 scripts/vt_share.py tests/cases/vt_share_over.v

exit $missed
