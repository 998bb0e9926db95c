#!/bin/bash
# ----------------------------------------------------------------------------
# link_tb.sh    Build and run the link unit testbench
# ----------------------------------------------------------------------------
# Usage: tests/unit/link_tb.sh OUT_DIR [SEED], from the repository root
set -e
out=$1
seed=${2:-1}
verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module link_tb -Mdir "$out" \
    rtl/sync_2ff.v rtl/clk_gate.v rtl/rst_sync.v rtl/link_rx.v rtl/link_tx.v \
    tests/unit/icg_cell.v tests/unit/link_tb.sv > "$out.build.log" 2>&1

# Every test at several phases of the two clocks, from a random start state
pass=0
fail=0
for test in lengths traffic rx_stress core link both partner partner_core mixed random_start partner_up tx_ready_pulse; do
    for phases in 0:0 311:0 0:137 250:499 600:3; do
        log=$("$out/Vlink_tb" +test=$test +seed=$seed +events=25 \
              +core_phase=${phases%:*} +link_phase=${phases#*:} \
              +verilator+rand+reset+2 +verilator+seed+$seed 2>&1 | head -c 100000) || true
        if echo "$log" | grep -q "^BENCH PASS" && ! echo "$log" | grep -q "BENCH FAIL"; then
            pass=$((pass + 1))
        else
            fail=$((fail + 1))
            echo "FAIL $test $phases: $(echo "$log" | grep -E 'ERROR|Assertion' | head -1)"
        fi
    done
done
echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ]
