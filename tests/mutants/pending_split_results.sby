# Split pending proof, solver results: every result and every take has a codeword behind it

[tasks]
prove
fault

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top pending_split_results_check gf_pkg.sv asap7_cells.sv clock_gate.sv gf_mul.sv solver.sv pending_split_ledger.sv pending_split_results_check.sv
chformal -remove t:$check a:src=*solver.sv* %i
prep -top pending_split_results_check

[files]
gf_pkg.sv ../../rtl/gf_pkg.sv
asap7_cells.sv ../unit/top/asap7_cells.sv
clock_gate.sv ../../rtl/clock_gate.sv
gf_mul.sv ../../rtl/gf_mul.sv
pending_split_ledger.sv
pending_split_results_check.sv
prove: solver.sv ../../rtl/solver.sv
fault: solver.sv $MUTANT_BUILD/pending_split_results/faulty/solver.sv
