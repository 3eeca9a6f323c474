# Split pending proof, Chien search and correction: rows are released only after their codeword is taken (no assumptions)

[tasks]
prove
fault

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top pending_split_release_check gf_pkg.sv asap7_cells.sv clock_gate.sv gf_mul.sv error_value_unit.sv row_ctrl.sv chien_forney.sv correct.sv pending_split_ledger.sv pending_split_release_check.sv
chformal -remove t:$check a:src=*row_ctrl.sv* a:src=*chien_forney.sv* %u a:src=*correct.sv* %u %i
prep -top pending_split_release_check
cutpoint w:u_chien_forney.row_roots

[files]
gf_pkg.sv ../../rtl/gf_pkg.sv
asap7_cells.sv ../unit/top/asap7_cells.sv
clock_gate.sv ../../rtl/clock_gate.sv
gf_mul.sv ../../rtl/gf_mul.sv
error_value_unit.sv ../../rtl/error_value_unit.sv
row_ctrl.sv ../../rtl/row_ctrl.sv
correct.sv ../../rtl/correct.sv
pending_split_ledger.sv
pending_split_release_check.sv
prove: chien_forney.sv ../../rtl/chien_forney.sv
fault: chien_forney.sv $MUTANT_BUILD/pending_split_release/faulty/chien_forney.sv
