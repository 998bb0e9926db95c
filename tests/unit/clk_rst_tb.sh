#!/bin/bash
# ----------------------------------------------------------------------------
# clk_rst_tb.sh    Build and run the clock and reset unit testbench
# ----------------------------------------------------------------------------
# Usage: tests/unit/clk_rst_tb.sh OUT_DIR [RTL_DIR], from the repository root
set -e
out=$1
rtl=${2:-rtl}
verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module clk_rst_tb -Mdir "$out" \
    "$rtl/clk_mux.v" "$rtl/rst_sync.v" "$rtl/clk_rst.v" \
    tests/unit/clk_rst_cells.v tests/unit/clk_rst_tb.sv > "$out.build.log" 2>&1

# Eight seeds, each from a random start state
pass=0
fail=0
for seed in 1 2 3 4 5 6 7 8; do
    log=$("$out/Vclk_rst_tb" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed 2>&1 | head -c 100000) || true
    if echo "$log" | grep -q "^BENCH PASS" && ! echo "$log" | grep -q "BENCH FAIL"; then
        pass=$((pass + 1))
    else
        fail=$((fail + 1))
        echo "FAIL seed $seed: $(echo "$log" | grep -E 'ERROR' | head -1)"
    fi
done
echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ]
