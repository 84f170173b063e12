[tasks]
reset_1
reset_lost
inverted

[options]
mode prove
multiclock on
inverted: expect fail

[engines]
abc pdr

[script]
read_slang --top copy_reset_proof csx_sync.sv csx_regs.sv csx_regs_mutant.sv copy_reset_proof.sv
prep -top copy_reset_proof

[files]
build/eco/src/rtl/csx_sync.sv
build/eco/src/rtl/csx_regs.sv
eco/copy_reset_proof.sv
reset_1: csx_regs_mutant.sv build/eco/formal/copy_reset_1.sv
reset_lost: csx_regs_mutant.sv build/eco/formal/copy_reset_lost.sv
inverted: csx_regs_mutant.sv build/eco/formal/copy_inverted.sv
