# ----------------------------------------------------------------------------
# fair_turns.sby  Proof of the bound on each output's turns
# ----------------------------------------------------------------------------

[tasks]
prove
worst_case
hold_off
pointer_kept
pointer_moves

[options]
prove: mode prove
prove: depth 4
worst_case: mode cover
worst_case: depth 20
hold_off: mode bmc
hold_off: depth 30
pointer_kept: mode bmc
pointer_kept: depth 30
pointer_moves: mode bmc
pointer_moves: depth 30
timeout 1200

[engines]
prove: smtbmc yices
worst_case: smtbmc yices
hold_off: abc bmc3
pointer_kept: abc bmc3
pointer_moves: abc bmc3

[script]
read_slang sched.v fair_turns.sv --top sched -G W=8 -G TX_ENTRIES=20
prep -top sched
# sched's own checks need a reset and the order windows' candidates, both
# free here, so they are removed. claim_granted proves the second after reset.
chformal -remove a:src=sched.v:*
# Mutant that must fail: no output is ever held
hold_off: cd sched
hold_off: connect -set held_next 25'd0
hold_off: cd ..
hold_off: chformal -remove t:$check c:*.bound %d
# Mutant that must fail: the pointer stays put unless the turn is granted
pointer_kept: cd sched
pointer_kept: connect -set ptr_kept ptr_now
pointer_kept: cd ..
pointer_kept: chformal -remove t:$check c:*.bound %d
# Mutant that must fail: the pointer also moves at a grant to another input
pointer_moves: cd sched
pointer_moves: connect -set to_claimed last_out
pointer_moves: cd ..
pointer_moves: chformal -remove t:$check c:*.bound %d
flatten
# The down counters become plain registers, so that a trace can be written
memory_map
opt_clean

[files]
../../rtl/sched.v
fair_turns.sv
