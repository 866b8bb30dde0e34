#!/usr/bin/env bash
# Model comparison on faulty timing models
#   VIEW_SESSION="LAYOUT TOOL COMMAND" tests/views/check_model_faults.sh HANDOFF_DIR MODEL_CHECK_DIR [OUT_DIR]
# MODEL_CHECK_DIR holds the flat figures of acq at ss from make views-compare, which every case here reuses.

set -uo pipefail
cd "$(dirname "$0")/../.."

handoff=${1:?hand-off folder}
checks=${2:?model check folder}
work=${3:-build/afd/views/checks/model-faults}
session=${VIEW_SESSION:?command of a layout tool session}
mode=acq
corner=ss
model=$handoff/afd_top_${mode}_$corner.lib
flat=$checks/flat-${mode}_$corner.tsv

for file in "$model" "$flat" "$handoff/afd.v" "$handoff/afd_$mode.sdc"; do
  if [[ ! -s $file ]]; then
    echo "model faults: no $file, run make views-compare first"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# Add a delay to the tables of one pin's arcs
# Arcs are chosen by timing type, by table (cell_rise, fall_constraint and so on) and, with late=1, only in the
# groups without an sdf_cond, which hold the late times. Transition tables are left as they are.
shift_arc() {
  local pin=$1 type=$2 tables=$3 late=$4 delta=$5 input=$6
  awk -v pin="pin(\"$pin\")" -v type="timing_type : $type;" -v tables=" $tables " -v late="$late" -v delta="$delta" '
    function depth_change(line,   opened, closed) {
      opened = gsub(/\{/, "{", line)
      closed = gsub(/\}/, "}", line)
      return opened - closed
    }
    function shifted(line,   head, body, tail, count, numbers, i, out) {
      if (!match(line, /"[^"]*"/)) {
        return line
      }
      head = substr(line, 1, RSTART)
      body = substr(line, RSTART + 1, RLENGTH - 2)
      tail = substr(line, RSTART + RLENGTH - 1)
      count = split(body, numbers, ",")
      out = ""
      for (i = 1; i <= count; i++) {
        out = out (i > 1 ? "," : "") sprintf("%.6g", numbers[i] + delta)
      }
      return head out tail
    }
    function flush(   i, table, matched) {
      matched = index(group, type) > 0 && !(late && index(group, "sdf_cond") > 0)
      table = ""
      for (i = 1; i <= count; i++) {
        if (lines[i] !~ /^ *values\(/ && match(lines[i], /^ *[a-z_]+\(/)) {
          table = substr(lines[i], RSTART, RLENGTH - 1)
          sub(/^ */, "", table)
        }
        if (matched && index(tables, " " table " ") > 0 && lines[i] ~ /"[-0-9.,]+"/) {
          lines[i] = shifted(lines[i])
          edited++
        }
        print lines[i]
      }
      count = 0
      group = ""
    }
    {
      if (!in_pin && index($0, pin) > 0) {
        in_pin = 1
        pin_depth = 0
      }
      if (in_pin && !in_group && $0 ~ /^ *timing\(\) *\{/) {
        in_group = 1
        group_depth = 0
      }
      if (in_group) {
        lines[++count] = $0
        group = group "\n" $0
        group_depth += depth_change($0)
        if (group_depth == 0) {
          in_group = 0
          flush()
        }
      } else {
        print
      }
      if (in_pin) {
        pin_depth += depth_change($0)
        if (pin_depth == 0) {
          in_pin = 0
        }
      }
    }
    END {
      if (edited == 0) {
        exit 3
      }
    }' "$input"
}

# Leave out one pin's arcs of a timing type
drop_arc() {
  local pin=$1 type=$2 input=$3
  awk -v pin="pin(\"$pin\")" -v type="timing_type : $type;" '
    function depth_change(line,   opened, closed) {
      opened = gsub(/\{/, "{", line)
      closed = gsub(/\}/, "}", line)
      return opened - closed
    }
    {
      if (!in_pin && index($0, pin) > 0) {
        in_pin = 1
        pin_depth = 0
      }
      if (in_pin && !in_group && $0 ~ /^ *timing\(\) *\{/) {
        in_group = 1
        group_depth = 0
        count = 0
        group = ""
      }
      if (in_group) {
        lines[++count] = $0
        group = group "\n" $0
        group_depth += depth_change($0)
        if (group_depth == 0) {
          in_group = 0
          if (index(group, type) == 0) {
            for (i = 1; i <= count; i++) {
              print lines[i]
            }
          } else {
            dropped++
          }
        }
      } else {
        print
      }
      if (in_pin) {
        pin_depth += depth_change($0)
        if (pin_depth == 0) {
          in_pin = 0
        }
      }
    }
    END {
      if (dropped == 0) {
        exit 3
      }
    }' "$input"
}

# Set up a case with a model written by the given command
make_case() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  if ! "$@" "$model" > "$work/$name/afd_top_${mode}_$corner.lib"; then
    echo "model faults: the edit for $name found nothing to change in $model"
    exit 1
  fi
  if [[ $name != as_written ]] && cmp -s "$model" "$work/$name/afd_top_${mode}_$corner.lib"; then
    echo "model faults: the edit for $name changed nothing in $model"
    exit 1
  fi
  cp "$flat" "$work/$name/"
}

# Time the case's model and compare it, expecting the given verdict
expect() {
  local name=$1 verdict=$2 pattern=$3
  echo "model faults: $name"
  local status=0
  COMPARE_SIDE=model COMPARE_MODE=$mode COMPARE_CORNER=$corner COMPARE_OUT="$work/$name" HANDOFF="$handoff" \
    COMPARE_MODEL="$work/$name/afd_top_${mode}_$corner.lib" \
    $session scripts/model_figures.tcl > "$work/$name/figures.log" 2>&1 || status=$?
  if [[ $status -eq 0 ]]; then
    tclsh scripts/check_models.tcl "$work/$name" "$work/$name/models.rpt" $mode $corner > "$work/$name.log" 2>&1 \
      || status=$?
  else
    cp "$work/$name/figures.log" "$work/$name.log"
  fi
  if [[ $verdict == pass && $status -eq 0 ]] && grep -q '^MODEL CHECK PASS$' "$work/$name.log"; then
    echo "model faults: $name passes"
    passed=$((passed + 1))
  elif [[ $verdict == fail && $status -ne 0 ]] && grep -q "check_models: FAIL .*$pattern" "$work/$name.log"; then
    echo "model faults: $name caught"
    grep "check_models: FAIL .*$pattern" "$work/$name.log" | head -2
    passed=$((passed + 1))
  else
    echo "model faults: $name NOT as expected (exit $status)"
    grep '^check_models\|^model_figures\|^MODEL' "$work/$name.log" | tail -5
    failed=$((failed + 1))
  fi
}

# Take the model as written
make_case as_written cat
expect as_written pass ""

# Move the setup arc of one sample input 0.1 ns later
make_case late_setup shift_arc "smp_data[5]" setup_rising "rise_constraint fall_constraint" 0 0.1
expect late_setup fail "input smp_data\[5\] smp_clk rise setup [a-z]*, model .* beyond"

# Make one decoder output 0.1 ns slower in its late rising arc
make_case slow_output shift_arc "dec_locked[2]" rising_edge cell_rise 1 0.1
expect slow_output fail "output dec_locked\[2\] pll_clk rise max rise, model .* beyond"

# Leave out the hold arc of one AXI input
make_case no_hold drop_arc "s_axi_wvalid" hold_rising
expect no_hold fail "no model figure for input s_axi_wvalid axi_clk rise hold"

# Lose the last flat figures
mkdir -p "$work/cut_flat"
cp "$model" "$work/cut_flat/afd_top_${mode}_$corner.lib"
head -n -40 "$flat" > "$work/cut_flat/$(basename "$flat")"
expect cut_flat fail "no flat figure for\|in the model figures only"

echo "model faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
