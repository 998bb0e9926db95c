#!/bin/bash
# ----------------------------------------------------------------------------
# down_tb.sh    Build and run the down-link scheduler unit testbench
# ----------------------------------------------------------------------------
# Usage: tests/unit/down_tb.sh OUT_DIR, from the repository root
set -e
out=$1
verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module down_tb -Mdir "$out" \
    rtl/clk_gate.v rtl/class_queue.v rtl/order_window.v rtl/sched.v \
    tests/unit/icg_cell.v tests/unit/down_tb.sv > "$out.build.log" 2>&1

pass=0
fail=0
for seed in 1 2 3 4 5 6 7 8; do
    log=$("$out/Vdown_tb" +seed=$seed 2>&1 | head -c 100000) || true
    if echo "$log" | grep -q "^BENCH PASS" && ! echo "$log" | grep -q "BENCH FAIL"; then
        pass=$((pass + 1))
    else
        fail=$((fail + 1))
        echo "FAIL seed $seed: $(echo "$log" | grep -E 'ERROR' | head -1)"
    fi
done
echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ]
