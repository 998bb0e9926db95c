#!/bin/bash
# ----------------------------------------------------------------------------
# ingress_tb.sh    Build and run the ingress unit testbench
# ----------------------------------------------------------------------------
# Usage: tests/unit/ingress_tb.sh OUT_DIR, from the repository root
set -e
out=$1
verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module ingress_tb -Mdir "$out" \
    rtl/clk_gate.v rtl/data_ram.v rtl/hdr_ram.v rtl/tile_regs.v rtl/tlp_parser.v rtl/slot_alloc.v \
    rtl/class_queue.v rtl/buf_ctrl.v sim/fakeram7_256x256.v sim/fakeregfile_128x64.v \
    tests/unit/icg_cell.v tests/unit/ingress_tb.sv > "$out.build.log" 2>&1

# Each seed from a start state of zeros and from a random one
pass=0
fail=0
for seed in 1 2 3 4; do
    for start in 0 2; do
        log=$("$out/Vingress_tb" +seed=$seed +verilator+rand+reset+$start +verilator+seed+$seed 2>&1 | head -c 100000) || true
        if echo "$log" | grep -q "^BENCH PASS" && ! echo "$log" | grep -q "BENCH FAIL"; then
            pass=$((pass + 1))
        else
            fail=$((fail + 1))
            echo "FAIL seed $seed start $start: $(echo "$log" | grep -E 'ERROR' | head -1)"
        fi
    done
done
echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ]
