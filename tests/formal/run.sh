#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh    Run the formal proofs with SymbiYosys
# -----------------------------------------------------------------------------
# Usage: tests/formal/run.sh OUT_DIR, from the repository root
set -u
out=$(realpath -m "$1")
mkdir -p "$out"
failed=0

# sby takes the paths of its files from the folder it runs in
cd tests/formal

# Proof name, script, task (- for none) and the result that passes. The
# worst case of the turns proof must be reached, so its search fails, which
# shows that the bound is the smallest. The loop search finds no loop in
# sched and must find one in each mutant, which shows that the turns are
# checked. A time-out or an error is never the result that passes.
while read -r name script task expected; do
    start=$SECONDS
    sby -f -d "$out/$name" $script.sby ${task#-} > "$out/$name.log" 2>&1
    status=$(grep -o "DONE ([A-Z]*" "$out/$name.log" | tail -1 | cut -c7-)
    echo "$name: ${status:-ERROR} (expected $expected), $((SECONDS - start)) s"
    [ "$status" = "$expected" ] || failed=1
done <<'LIST'
queue_tail          queue_tail       -              PASS
hold_load           hold_load        -              PASS
header_write        header_write     -              PASS
fair_turns          fair_turns       prove          PASS
loop                fair_turns_loop  design         PASS
loop_hold           fair_turns_loop  hold_off       FAIL
loop_kept           fair_turns_loop  pointer_kept   FAIL
loop_pointer        fair_turns_loop  pointer_moves  FAIL
loop_ready          fair_turns_loop  ready_off      FAIL
fair_turns_worst    fair_turns       worst_case     FAIL
LIST

exit $failed
