#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh    Run the mutant proofs with SymbiYosys
# -----------------------------------------------------------------------------
# Usage: tests/formal/run.sh OUT_DIR, from the repository root
set -u
out=$(realpath -m "$1")
mkdir -p "$out"
failed=0

# sby takes the paths of its files from the folder it runs in
cd tests/formal

for proof in queue_tail hold_load header_write; do
    sby -f -d "$out/$proof" $proof.sby > "$out/$proof.log" 2>&1
    status=$(grep -o "DONE ([A-Z]*" "$out/$proof.log" | tail -1 | cut -c7-)
    echo "$proof: ${status:-ERROR}"
    [ "$status" = "PASS" ] || failed=1
done

exit $failed
