#!/usr/bin/env bash
# Floorplan check on faulty layouts

set -euo pipefail
cd "$(dirname "$0")/.."

placed_def=${1:-build/afd/place/afd.def}
work=${2:-build/afd/ci/floorplan_faults}
export TECH_LEF=${TECH_LEF:-$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef}
export CELL_LEF=${CELL_LEF:-$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef}
export MACRO_LEFS=${MACRO_LEFS:-$(ls build/afd/views/*.lef | tr '\n' ' ')}
threads=${THREADS:-4}

if [[ ! -s $placed_def ]]; then
  echo "floorplan faults: no placed layout at $placed_def"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# Run the check on one faulty input and expect the given failure
expect_failure() {
  local name=$1 pattern=$2 def=$3 settings=$4
  echo "floorplan faults: $name"
  local status=0
  PLACED_DEF=$def FLOW_SETTINGS=$settings openroad -exit -no_init -no_splash -threads "$threads" \
    scripts/check_floorplan.tcl > "$work/$name.log" 2>&1 || status=$?
  if [[ $status -ne 0 ]] && grep -q "check_floorplan: FAIL .*$pattern" "$work/$name.log"; then
    echo "floorplan faults: $name caught"
    passed=$((passed + 1))
  else
    echo "floorplan faults: $name NOT caught (exit $status)"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Turn one corner macro from R0 to MX
sed -e '/u_hist_line1[^ ]*u_sram /s/) N ;/) FS ;/' "$placed_def" > "$work/turned_macro.def"
if cmp -s "$placed_def" "$work/turned_macro.def"; then
  echo "floorplan faults: u_hist_line1 not found in R0 in $placed_def"
  exit 1
fi
expect_failure turned_macro "macro line1 .* planned R0" "$work/turned_macro.def" flow/settings

# Move one east pin to met2
awk '/^ *- dec_locked\[3\] \+ NET/{pin=1} pin && /LAYER met3/{sub(/LAYER met3/, "LAYER met2"); pin=0} {print}' \
  "$placed_def" > "$work/pin_layer.def"
if cmp -s "$placed_def" "$work/pin_layer.def"; then
  echo "floorplan faults: dec_locked[3] not found on met3 in $placed_def"
  exit 1
fi
expect_failure pin_layer "dec_locked.3. on east met2" "$work/pin_layer.def" flow/settings

# Let signals route on met5
cp -r flow/settings "$work/settings"
sed -i -e 's/^set signal_layers met1-met4$/set signal_layers met1-met5/' "$work/settings/common.tcl"
if ! grep -q '^set signal_layers met1-met5$' "$work/settings/common.tcl"; then
  echo "floorplan faults: signal_layers not found in the settings"
  exit 1
fi
expect_failure routing_layer "signal_layers met1-met5" "$placed_def" "$work/settings"

# Remove the spare logic group that is alone in reach of the most registers
echo "floorplan faults: finding the spare logic group to remove"
PLACED_DEF=$placed_def FLOW_SETTINGS=flow/settings openroad -exit -no_init -no_splash -threads "$threads" \
  scripts/check_floorplan.tcl > "$work/placed.log" 2>&1 || true
group=$(sed -n 's/^check_floorplan: spare logic group \(spare_logic[0-9]*\) is the only one in reach of [1-9][0-9]* registers$/\1/p' \
  "$work/placed.log")
if [[ -z $group ]]; then
  echo "floorplan faults: no spare logic group is alone in reach of a register in $placed_def"
  exit 1
fi
cat > "$work/remove_group.tcl" <<EOF
read_lef \$::env(TECH_LEF)
read_lef \$::env(CELL_LEF)
foreach lef \$::env(MACRO_LEFS) {
  read_lef \$lef
}
read_def $placed_def
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${group}_* [\$inst getName]]} {
    odb::dbInst_destroy \$inst
    incr removed
  }
}
puts "floorplan faults: removed \$removed cells of $group"
write_def $work/removed_group.def
EOF
openroad -exit -no_init -no_splash -threads "$threads" "$work/remove_group.tcl" > "$work/remove_group.log" 2>&1
grep '^floorplan faults:' "$work/remove_group.log"
expect_failure removed_group "registers without a whole spare logic group" "$work/removed_group.def" flow/settings

echo "faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
