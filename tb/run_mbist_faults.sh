#!/usr/bin/env bash
# MBIST with a fault planted in each of the 13 macros in turn, on the RTL and on a netlist if given
set -u

cd "$(dirname "$0")/.."

netlist=${1:-}
build=${MBIST_BUILD:-build/mbist_faults}
jobs=${MBIST_JOBS:-3}
mkdir -p "$build"

# fail map bit of each macro, as in MBIST_FAIL0 and MBIST_FAIL1
macros=(u_tb0 u_tb1 u_tb2 u_tb3 u_tb4 u_tb5 u_tb6 u_tb7 u_wb0 u_wb1 u_sa u_se u_dl)

# STATUS polls with one macro of each fail register, by bit number
status_bits=(0 12)

lib=$PDK_ROOT/ihp-sg13g2/libs.ref
core=$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
options=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs"
         --top-module xtc_tb -o bench)

fail() {
  echo "FAIL mbist-faults: $1"
  exit 1
}

# RTL bench, with the kit's cell models
mkdir -p "$build/rtl"
verilator "${options[@]}" -Mdir "$build/rtl/obj" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$core" tb/sram_fault_models.sv "${rtl[@]}" tb/xtc_tb.sv > "$build/rtl/build.log" 2>&1 ||
  fail "RTL build failed, see $build/rtl/build.log"
targets=(rtl)

# netlist bench, with cells from the Liberty functions as in the sign-off gate simulation
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  mkdir -p "$build/netlist"
  yosys -q -p "read_liberty -ignore_miss_func $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
    write_verilog -noattr $build/netlist/cells.v" > "$build/netlist/cells.log" 2>&1 ||
    fail "yosys could not write the cell models"
  verilator "${options[@]}" -CFLAGS -O1 -Mdir "$build/netlist/obj" \
    "$build/netlist/cells.v" signoff/checks/clock_gate_cell.v "$core" tb/sram_fault_models.sv \
    "$netlist" tb/xtc_tb.sv > "$build/netlist/build.log" 2>&1 ||
    fail "netlist build failed, see $build/netlist/build.log"
  targets+=(netlist)
fi

# One run with a fault in one macro. It passes when the bench passes and planted exactly one fault.
# Arguments: target, test, macro index, log file.
planted_run() {
  local log=$4
  timeout 900 "$build/$1/obj/bench" "+test=$2" +period_ns=7.52 "+sram_fault=${macros[$3]}" \
    "+mbist_fail=$(printf '%04x' $((1 << $3)))" > "$log" 2>&1
  planted=$(grep -c "^planted fault" "$log")
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && [ "$planted" -eq 1 ]
}

# runs
# Each run must read back exactly its own bit, and a run without a fault an empty map.
summary=""
for target in "${targets[@]}"; do
  flagged=0
  for index in "${!macros[@]}"; do
    macro=${macros[$index]}
    log="$build/$target/$macro.log"
    if planted_run "$target" mbist "$index" "$log"; then
      flagged=$((flagged + 1))
      printf '%-8s %-6s bit %2d flagged alone\n' "$target" "$macro" "$index"
    else
      printf '%-8s %-6s bit %2d FAIL (%s faults planted) %s\n' "$target" "$macro" "$index" "$planted" \
        "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")"
    fi
  done
  log="$build/$target/clean.log"
  timeout 900 "$build/$target/obj/bench" +test=mbist +period_ns=7.52 > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "^planted fault" "$log"; then
    fail "$target run without a fault: $(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")"
  fi

  # STATUS read back to back at the end of the run, at every ring clock phase
  right=0
  for index in "${status_bits[@]}"; do
    macro=${macros[$index]}
    log="$build/$target/status_$macro.log"
    if planted_run "$target" mbist_status "$index" "$log"; then
      right=$((right + 1))
      printf '%-8s %-6s STATUS right at every phase\n' "$target" "$macro"
    else
      printf '%-8s %-6s STATUS FAIL (%s faults planted) %s\n' "$target" "$macro" "$planted" \
        "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")"
    fi
  done

  summary="$summary, $flagged of ${#macros[@]} on $target"
  [ "$flagged" -eq "${#macros[@]}" ] || fail "only ${summary#, }"
  [ "$right" -eq "${#status_bits[@]}" ] ||
    fail "STATUS at the end of MBIST wrong for $((${#status_bits[@]} - right)) of ${#status_bits[@]} macros on $target"
done

echo "PASS mbist-faults: each planted fault read back alone over the ring, ${summary#, }," \
  "and STATUS right at the end of the run"
