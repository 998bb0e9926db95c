# ----------------------------------------------------------------------------
# fair_turns_loop.sby  Loop search on sched and its mutants
# ----------------------------------------------------------------------------

[tasks]
design
hold_off
pointer_kept
pointer_moves
ready_off

[options]
mode bmc
# The loop of a held output that takes every other request needs 10 cycles
depth 10
timeout 1800

[engines]
abc bmc3

[script]
read_slang --keep-hierarchy sched.v fair_turns_loop.sv fair_turns_loop_bind.sv --top sched -G W=8 -G TX_ENTRIES=20
prep -top sched
# sched's own checks need the order windows' candidates, free here
chformal -remove a:src=sched.v:*
# Mutant: no output is ever held
hold_off: cd sched
hold_off: connect -set held_next 25'd0
hold_off: cd ..
# Mutant: the pointer stays put unless the turn is granted
pointer_kept: cd sched
pointer_kept: connect -set ptr_kept ptr_now
pointer_kept: cd ..
# Mutant: the pointer also moves at a grant to another input
pointer_moves: cd sched
pointer_moves: connect -set to_claimed last_out
pointer_moves: cd ..
# Mutant: a held output takes every other request
ready_off: cd sched
ready_off: connect -set held_ready 5'd0
ready_off: cd ..
# The down counters become plain registers
memory_map
opt -fast
# Every register bit of sched must be in the loop's state, or the bind is
# stale and the script stops here. The check splits nets on a copy, which
# would break the trace of the search.
design -save loop
splitcells
splitnets
opt_clean
select -assert-none sched/t:$*ff* sched/t:$*latch* %u sched/t:$sr %u sched/u_loop %ci1:+[state] %ci1:+[Q] %d
design -load loop
flatten
opt_clean

[files]
../../rtl/sched.v
fair_turns_loop.sv
fair_turns_loop_bind.sv
