#!/usr/bin/env bash
# Reset runs of the testbench from random and all-ones start states (Verilator --x-initial unique).
# --bad-input builds from a copy of the RTL whose CNT_SOURCE register has lost its reset, which must fail on that register.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/reset_starts
rtl_dir=rtl
if [ "${1:-}" = "--bad-input" ]; then
  out=build/reset_starts_bad
  rtl_dir=$out/rtl
  mkdir -p "$rtl_dir"
  cp rtl/*.sv "$rtl_dir"/
  # CNT_SOURCE resets to 0, the value that a zero start gives it anyway
  sed -i '/^      ind_src <= 10.d0;$/d' "$rtl_dir/gct_regs.sv"
  if cmp -s rtl/gct_regs.sv "$rtl_dir/gct_regs.sv"; then
    echo "reset_starts: bad input not made, the reset of ind_src was not found" >&2
    exit 1
  fi
  echo "reset_starts: bad input, the reset of CNT_SOURCE removed in $rtl_dir/gct_regs.sv"
fi
mkdir -p "$out"

if ! command -v verilator > /dev/null; then
  echo "reset_starts: verilator not found" >&2
  exit 1
fi

# Sources in the order of design.json, the RTL from rtl_dir
mapfile -t design_files < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)')
if [ "${#design_files[@]}" -eq 0 ]; then
  echo "reset_starts: no sources read from design.json" >&2
  exit 1
fi
sources=(sim/icg_lvt.sv sim/fakeram_256x128.sv)
for file in "${design_files[@]}"; do
  case "$file" in
    rtl/*) sources+=("$rtl_dir/${file#rtl/}") ;;
    *) sources+=("$file") ;;
  esac
done
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "reset_starts: missing $file" >&2
    exit 1
  fi
done

# Every variable without an initializer starts from the value that +verilator+rand+reset gives at run time.
# A failed assertion is reported and the run goes on, so that the bench's own checks still give their verdict.
if ! verilator --cc --exe --main --timing --timescale 1ns/1ps --x-initial unique --x-assign unique --no-stop-fail \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module gemlik_ct_tb --prefix Vbench -o bench --Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1 ||
   ! make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
  tail -20 "$out/build.log" >&2
  echo "reset_starts: build failed" >&2
  exit 1
fi

# Three random starts and all ones for every reset run, each with the resets held from time zero
# (the bench's own start) and asserted by a falling edge at 0.1 ns
tests=("+test=reset_core" "+test=reset_apb" "+test=reset_random +seed=1")
starts=("+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2"
        "+verilator+rand+reset+2 +verilator+seed+3" "+verilator+rand+reset+1")
edges=("" "+reset_fall")
if [ "${1:-}" = "--bad-input" ]; then
  tests=("+test=reset_core")
  starts=("+verilator+rand+reset+0" "+verilator+rand+reset+2 +verilator+seed+1")
  edges=("+reset_fall")
fi

failed=0
misses=0
runs=0
for test in "${tests[@]}"; do
  for start in "${starts[@]}"; do
    for edge in "${edges[@]}"; do
      name=$(echo "$test $start $edge" | tr -s ' +=' '_' | sed 's/^_//; s/_$//')
      log="$out/$name.log"
      # shellcheck disable=SC2086
      timeout 120 "$out/obj/bench" $start $test $edge +period_ns=1.12 > "$log" 2>&1
      status=$?
      runs=$((runs + 1))
      verdict=$(grep '^BENCH ' "$log" | tail -n 1)
      assertions=$(grep -c 'Assertion failed' "$log")
      first_assertion=$(grep -m 1 'Assertion failed' "$log" | sed 's/ %Error: / /; s/: .assert. failed.//')
      latest=$(grep 'Assertion failed' "$log" | sed -n 's/^\[\([0-9]*\)\].*/\1/p' | sort -n | tail -n 1)
      if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$(grep -c '^BENCH ' "$log")" -eq 1 ] &&
         [ "$assertions" -eq 0 ] && ! grep -q '%Error' "$log"; then
        echo "RUN $test $start $edge: pass"
      elif [ -z "$edge" ] && [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] &&
           [ "$assertions" -gt 0 ] && [ -n "$latest" ] && [ "$latest" -le 1000 ] &&
           [ "$(grep -c '%Error' "$log")" -eq "$assertions" ]; then
        # Listed miss: with the resets low from time zero the simulator sees no
        # falling edge, so the reset synchronizers keep their random start
        # until the first clk edge and the assertions are live in that cycle.
        misses=$((misses + 1))
        echo "RUN $test $start: listed miss, $assertions failed assertions in the first clk cycle only ${first_assertion}"
      else
        failed=$((failed + 1))
        echo "RUN $test $start $edge: FAIL, exit $status, ${verdict:-no verdict}, $assertions failed assertions ${first_assertion}"
        grep -m 4 '^ERROR' "$log"
      fi
    done
  done
done

echo "reset_starts: $runs runs, $failed failed, $misses listed misses"

# The lost reset must show at power-on from the random start and not from the zero start
if [ "${1:-}" = "--bad-input" ]; then
  zero_log="$out/test_reset_core_verilator_rand_reset_0_reset_fall.log"
  random_log="$out/test_reset_core_verilator_rand_reset_2_verilator_seed_1_reset_fall.log"
  if grep -q "after power-on reset: CNT_SOURCE reads" "$random_log" &&
     ! grep -q "after power-on reset: CNT_SOURCE reads" "$zero_log"; then
    echo "reset_starts: bad input caught at power-on from the random start only"
  else
    echo "reset_starts: bad input not caught at power-on as expected"
  fi
fi
if [ "$failed" -ne 0 ]; then
  echo "reset_starts: FAIL"
  exit 1
fi
echo "reset_starts: pass"
