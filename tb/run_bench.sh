#!/usr/bin/env bash
# Build the top-level testbench once and run every case.
set -u

cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# RTL files and runs from design.json, else the RTL directory and our own list
read_design() {
  python3 - "$1" <<'EOF'
import json, sys
try:
    design = json.load(open("design.json"))
except (OSError, ValueError):
    sys.exit(0)
key = sys.argv[1]
if key == "files":
    print("\n".join(design.get("files") or []))
elif key == "plusargs":
    print("\n".join((design.get("bench") or {}).get("plusargs") or []))
elif key == "period":
    clocks = design.get("clocks") or []
    if clocks:
        print(clocks[0]["period_ns"])
EOF
}

mapfile -t rtl < <(read_design files)
if [ ${#rtl[@]} -eq 0 ]; then
  rtl=(rtl/xtc_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/xtc_pkg.sv ] || rtl+=("$file")
  done
fi

mapfile -t runs < <(read_design plusargs)
if [ ${#runs[@]} -eq 0 ]; then
  runs=()
  for test in workload full_scale stalls core_reset ring_reset both_resets mbist \
              freeze_resets max_step settings mbist_align ring; do
    runs+=("+test=$test")
  done
fi

period=$(read_design period)
period=${period:-7.52}

lib=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$lib/sg13g2_sram/verilog

# build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j 4 +define+FUNCTIONAL --top-module xtc_tb -Mdir "$build/obj" -o xtc_bench \
    "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "${rtl[@]}" tb/xtc_tb.sv > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# runs
passed=0
failed=0
start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/xtc_bench" $args "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf '%-22s pass  %5.1f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-22s FAIL  %5.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")"
  fi
done
printf 'total run time %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
