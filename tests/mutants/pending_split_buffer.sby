# Split pending proof, row_ctrl and syndromes: a codeword completes only when every earlier one is taken

[tasks]
prove
fault

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top pending_split_buffer_check gf_pkg.sv asap7_cells.sv clock_gate.sv row_ctrl.sv syndrome.sv pending_split_ledger.sv pending_split_buffer_check.sv
chformal -remove t:$check a:src=*row_ctrl.sv* a:src=*syndrome.sv* %u %i
prep -top pending_split_buffer_check

[files]
gf_pkg.sv ../../rtl/gf_pkg.sv
asap7_cells.sv ../unit/top/asap7_cells.sv
clock_gate.sv ../../rtl/clock_gate.sv
syndrome.sv ../../rtl/syndrome.sv
pending_split_ledger.sv
pending_split_buffer_check.sv
prove: row_ctrl.sv ../../rtl/row_ctrl.sv
fault: row_ctrl.sv $MUTANT_BUILD/pending_split_buffer/faulty/row_ctrl.sv
