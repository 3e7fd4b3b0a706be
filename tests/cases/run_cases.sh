#!/usr/bin/env bash
# tests/cases/run_cases.sh: each bad case must fail its check on the named items alone
# TIMER is the command that runs a timing script, as tools/tools.mk gives it
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK_DIR:-build/cases}
netlist=${SHIFT_NETLIST:-build/pd/4_place.v}
report=${SHIFT_REPORT:-$(dirname "$netlist")/reports/scan_chains.rpt}
def=${SRAM_DEF:-build/pd/4_place.def}
mkdir -p "$work"
misses=0

# expect CASE CHECK ITEM[,ITEM]... COMMAND...: exit 1, with a FAIL line for each item and one for
# the check, and no other
expect() {
  local name=$1 check=$2 list=$3 items
  IFS=, read -ra items <<< "$list"
  shift 3
  local log=$work/$name.log status=0 found=0 failures item
  "$@" > "$log" 2>&1 || status=$?
  for item in "${items[@]}"; do
    grep -qF "FAIL $item: " "$log" && found=$((found + 1))
  done
  failures=$(grep -c '^FAIL ' "$log")
  if [ $status -eq 1 ] && [ $found -eq ${#items[@]} ] && [ "$failures" -eq $((found + 1)) ] \
      && grep -qF "FAIL $check: " "$log"; then
    echo "PASS case $name: $check fails on $list"
  else
    echo "FAIL case $name: $check exit $status, $found of ${#items[@]} items and $failures lines failed, see $log"
    misses=$((misses + 1))
  fi
}

# the cases of the placed design by default, those of the hand-off views with 'views'
case_set=${1:-placed}
case $case_set in
  placed|views) ;;
  *) echo "FAIL cases: no case set $case_set"; exit 2 ;;
esac

if [ "$case_set" = placed ]; then
  # scan shift on netlists with broken chains
  for fault in swap cut; do
    case $fault in
      swap) items="chain 5,chain 9" ;;
      cut) items="chain 20" ;;
    esac
    if tests/cases/scan_shift/chain_fault.tcl $fault "$netlist" "$report" "$work/scan_$fault.v" > /dev/null; then
      expect scan_$fault "scan shift" "$items" \
        env WORK_DIR="$work/scan_$fault" scripts/scan_shift.sh "$work/scan_$fault.v" "$report"
    else
      echo "FAIL case scan_$fault: the bad netlist could not be made"
      misses=$((misses + 1))
    fi
  done

  # reset x on a comparator copy whose alarm register has no reset
  if tests/cases/reset_x/drop_fault_reset.tcl "$work/reset_x" > /dev/null; then
    expect reset_x "reset x" fault_lockstep \
      env WORK_DIR="$work/reset_x" scripts/reset_x.sh "$work/reset_x/dfe_lockstep.sv"
  else
    echo "FAIL case reset_x: the bad RTL copy could not be made"
    misses=$((misses + 1))
  fi

  # capture check on a write buffer whose check bank is clocked in every cycle
  if tests/cases/capture_check/every_cycle.tcl "$work/capture_check" > /dev/null; then
    expect capture_check "capture check" workload,order,ecc \
      env WORK_DIR="$work/capture_check" scripts/capture_check.sh "$work/capture_check/dfe_wbuf.sv"
  else
    echo "FAIL case capture_check: the bad RTL copy could not be made"
    misses=$((misses + 1))
  fi

  # fault sample on a comparator copy whose alarm is never set
  if tests/cases/fault_sample/never_alarm.tcl "$work/fault_sample" > /dev/null; then
    expect fault_sample "fault campaign" "upsets,stuck,alarm,latent,start-up test" \
      scripts/fault_campaign.py --sample --jobs "${JOBS:-4}" --out "$work/fault_sample/run" "$work/fault_sample/dfe_lockstep.sv"
  else
    echo "FAIL case fault_sample: the bad RTL copy could not be made"
    misses=$((misses + 1))
  fi

  # fault campaign with a safe list that names a fault the BIST reports and a register that does not exist
  expect fault_safe "fault campaign" "safe list" \
    scripts/fault_campaign.py --only 'u_lockstep\.fault_q$|u_sched_main\.valid_q\[0\]$' --jobs "${JOBS:-4}" \
    --safe tests/cases/fault_campaign/listed_hard.toml --out "$work/fault_safe"

  # sram timing with an exception on one macro's paths
  if [ -z "${TIMER:-}" ]; then
    echo "FAIL case sram_timing: TIMER is not set"
    misses=$((misses + 1))
  else
    for sdc in tests/cases/sram_timing/*.sdc; do
      macro=$(grep -oE 'u_[rw]buf\.u_[rw]buf_[a-z0-9]+\.u_macro' "$sdc" | head -n 1)
      expect "sram_$(basename "$sdc" .sdc)" "sram timing" "$macro" \
        env SDC="$sdc" DEF_IN="$def" WORK_DIR="$work/sram_$(basename "$sdc" .sdc)" $TIMER scripts/check_sram_timing.tcl
    done
  fi
fi

if [ "$case_set" = views ]; then
  # hand-off sdc with one port left out of its maximum input delay
  handoff=${HANDOFF_SDC:-build/views/dfe_func.sdc}
  if tests/cases/handoff_sdc/drop_delay.tcl "$handoff" be_rlast "$work/handoff_sdc/dfe_func.sdc" > /dev/null; then
    expect handoff_sdc "handoff sdc" be_rlast \
      env WORK_DIR="$work/handoff_sdc" NETLIST=build/views/6_final.v TOP=dfe SDC="$work/handoff_sdc/dfe_func.sdc" \
      timeout 600 sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl
  else
    echo "FAIL case handoff_sdc: the bad SDC could not be made"
    misses=$((misses + 1))
  fi

  # slow timing model with the axi tables 3% short, and a reset delay over its limit
  model=${VIEWS_MODEL:-build/views/dfe_SS.lib}
  figures=${VIEWS_FIGURES:-build/views_check/flat_slow.txt}
  mkdir -p "$work/views"
  if tests/cases/views/scale_model.py "$model" 'axi_*' 0.97 "$work/views/dfe_SS.lib" > /dev/null; then
    expect views_scaled "views slow" "axi setup,axi hold,axi output" \
      python3 scripts/check_views.py slow "$work/views/dfe_SS.lib" "$figures" "$handoff"
  else
    echo "FAIL case views_scaled: the bad model could not be made"
    misses=$((misses + 1))
  fi
  if [ -r "$figures" ] && sed 's/^rst_n reset .* /rst_n reset 250 /' "$figures" > "$work/views/flat_slow.txt" \
      && grep -q '^rst_n reset 250 ' "$work/views/flat_slow.txt"; then
    expect views_reset "views slow" "rst_n reset" \
      python3 scripts/check_views.py slow "$model" "$work/views/flat_slow.txt" "$handoff"
  else
    echo "FAIL case views_reset: the bad figures could not be made"
    misses=$((misses + 1))
  fi
fi

if [ $misses -gt 0 ]; then
  echo "FAIL cases: $misses of the $case_set set missed"
  exit 1
fi
echo "PASS cases: every bad case of the $case_set set failed its check"
