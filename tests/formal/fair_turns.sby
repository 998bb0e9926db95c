# ----------------------------------------------------------------------------
# fair_turns.sby  Proof of the bound on each output's turns
# ----------------------------------------------------------------------------

[tasks]
prove
pointer_moves

[options]
prove: mode prove
prove: depth 4
pointer_moves: mode bmc
pointer_moves: depth 40
timeout 600

[engines]
prove: smtbmc yices
pointer_moves: abc bmc3

[script]
read_slang sched.v fair_turns.sv --top sched -G W=2 -G TX_ENTRIES=20
prep -top sched
# sched's own checks need a reset and the order windows' candidates, both
# free here, so they are removed. claim_granted proves the second after reset.
chformal -remove a:src=sched.v:*
# Mutant that must fail: the pointer also moves on a lost claim, checked on
# the bound alone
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
