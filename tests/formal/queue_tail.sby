# ----------------------------------------------------------------------------
# queue_tail.sby  Proof of the class queue tail lemma
# ----------------------------------------------------------------------------

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang class_queue.v proof_cells.sv queue_tail.sv --top class_queue
prep -top class_queue
# Rows of the link table take any value, so the proof holds for all of them
cutpoint w:row_read
flatten
setundef -undriven -anyseq
opt_clean

[files]
../../rtl/class_queue.v
proof_cells.sv
queue_tail.sv
