# ----------------------------------------------------------------------------
# header_write.sbyProof of the header store rewrite model
# ----------------------------------------------------------------------------

[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_slang header_write.sv --top header_write
prep -top header_write

[files]
header_write.sv
