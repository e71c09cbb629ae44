#!/usr/bin/env bash
# ============================================================================
# flows_check.sh : lint and bench runs at FLOWS 6, 8 and 10
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/flows}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flows_list=${FLOWS_LIST:-"6 8 10"}
tests=${TESTS:-"test=workload test=burst test=odd test=refwrap test=cfgnext test=restart
               test=statstall test=dup test=second test=reset_mid test=reset_min test=format
               test=overflow_bound test=end_unaligned test=align_fit test=fade_cover test=flush_length
               test=loop_freeze"}

# kit models and the bench
kit_models=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$root/tests/cases/sg13g2_slgcp_1_model.v"
)
bench=("$root/tb/jbs_bench_pkg.sv" "$root/tb/jbs_tb.sv")
for file in "${kit_models[@]}" "${bench[@]}" "$root/rtl/jbs_pkg.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file $file"
    exit 1
  fi
done

status=0
for flows in $flows_list; do
  dir=$out/flows_$flows
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/*.sv "$dir/rtl/"

  # sizing parameter
  sed -i -E "s/(localparam int FLOWS *= *)[0-9]+;/\1$flows;/" "$dir/rtl/jbs_pkg.sv"
  if ! grep -Eq "localparam int FLOWS *= *$flows;" "$dir/rtl/jbs_pkg.sv"; then
    echo "FAIL flows=$flows: FLOWS not set in the package copy"
    exit 1
  fi
  rtl=("$dir/rtl/jbs_pkg.sv")
  for file in "$dir"/rtl/*.sv; do
    [ "$file" = "$dir/rtl/jbs_pkg.sv" ] || rtl+=("$file")
  done

  # lint of the copy
  if verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
       -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY --top-module jbs_top \
       -DFUNCTIONAL "${kit_models[@]}" "${rtl[@]}" > "$dir/lint.log" 2>&1; then
    errors=$(grep -c '^%Error' "$dir/lint.log" || true)
    warnings=$(grep -c '^%Warning' "$dir/lint.log" || true)
    echo "lint flows=$flows: $errors errors, $warnings warnings"
  else
    echo "FAIL lint flows=$flows (see $dir/lint.log)"
    status=1
    continue
  fi

  # bench build
  if ! (cd "$dir" &&
        verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
          -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
          --cc --main --exe --prefix Vbench --top-module jbs_tb -o bench \
          --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
          -Mdir OBJ "${rtl[@]}" "${kit_models[@]}" "${bench[@]}" &&
        make -s -C OBJ -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1) > "$dir/build.log" 2>&1; then
    echo "FAIL build flows=$flows (see $dir/build.log)"
    status=1
    continue
  fi
  if [ ! -x "$dir/OBJ/bench" ]; then
    echo "FAIL build flows=$flows: no executable (see $dir/build.log)"
    status=1
    continue
  fi

  # bench runs
  total=0
  for test in $tests; do
    log=$dir/${test//[=+ ]/_}.log
    start=$(date +%s.%N)
    rc=0
    (cd "$root" && timeout 300 "$dir/OBJ/bench" +$test +period_ns=8.7) > "$log" 2>&1 || rc=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    if [ $rc -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      printf "sim flows=%s %-15s pass  %6.1f s\n" "$flows" "$test" "$seconds"
    else
      printf "FAIL sim flows=%s %-15s %6.1f s (see %s)\n" "$flows" "$test" "$seconds" "$log"
      status=1
    fi
  done
  printf "sim flows=%s total %.1f s\n" "$flows" "$total"
done
exit $status
