#!/bin/bash
# ----------------------------------------------------------------------------
# sched_tb.sh    Build and run the scheduler unit testbench
# ----------------------------------------------------------------------------
# Usage: tests/unit/sched_tb.sh OUT_DIR, from the repository root
set -e
out=$1
mkdir -p "$out"

# Window depths 8 (as built) and 16, with TX FIFOs of 17 entries (as built)
# and 16, twenty seeds each
pass=0
fail=0
for depth in 8 16; do
    for entries in 17 16; do
        build="$out/w$depth.tx$entries"
        verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
            -GW=$depth -GTX_ENTRIES=$entries --top-module sched_tb -Mdir "$build" \
            rtl/clk_gate.v rtl/class_queue.v rtl/order_window.v rtl/sched.v rtl/xbar.v rtl/up_egress.v \
            tests/unit/icg_cell.v tests/unit/sched_tb.sv > "$build.build.log" 2>&1
        for seed in $(seq 1 20); do
            log=$("$build/Vsched_tb" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed 2>&1 | head -c 100000) || true
            if echo "$log" | grep -q "^BENCH PASS" && ! echo "$log" | grep -q "BENCH FAIL"; then
                pass=$((pass + 1))
            else
                fail=$((fail + 1))
                echo "FAIL W=$depth TX_ENTRIES=$entries seed $seed: $(echo "$log" | grep -E 'ERROR' | head -1)"
            fi
        done
    done
done
echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ]
