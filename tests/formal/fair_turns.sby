# ----------------------------------------------------------------------------
# fair_turns.sby  Proof of the bound on each output's turns
# ----------------------------------------------------------------------------

[tasks]
prove
worst_case

[options]
prove: mode prove
prove: depth 4
prove: timeout 600
# The worst case needs 51 cycles after reset and a failing bound 52
worst_case: mode bmc
worst_case: depth 52
worst_case: timeout 2400

[engines]
prove: smtbmc yices
worst_case: abc bmc3

[script]
prove: read_slang sched.v fair_turns.sv --top sched -G W=8 -G TX_ENTRIES=20
worst_case: read_slang -D WORST sched.v fair_turns.sv --top sched -G W=8 -G TX_ENTRIES=20
prep -top sched
# sched's own checks need a reset and the order windows' candidates, both
# free here, so they are removed. claim_granted proves the second after reset.
chformal -remove a:src=sched.v:*
# Worst case as a check that must fail: 49 grants to others are reached
worst_case: chformal -remove t:$check c:*.never_worst %d
flatten
# The down counters become plain registers, so that a trace can be written
memory_map
opt_clean

[files]
../../rtl/sched.v
fair_turns.sv
