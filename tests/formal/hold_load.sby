# ----------------------------------------------------------------------------
# hold_load.sby   Proof of the read hold register lemma
# ----------------------------------------------------------------------------

[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
read_slang buf_ctrl.v proof_cells.sv hold_load.sv --top buf_ctrl
prep -top buf_ctrl
flatten
setundef -undriven -anyseq
opt_clean

[files]
../../rtl/buf_ctrl.v
proof_cells.sv
hold_load.sv
