# Split pending proof, solver: a start never finds the solver busy, holding a result or pending

[tasks]
prove
fault

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top pending_split_solver_check gf_pkg.sv asap7_cells.sv clock_gate.sv gf_mul.sv solver.sv pending_split_ledger.sv pending_split_solver_check.sv
chformal -remove t:$check a:src=*solver.sv* %i
prep -top pending_split_solver_check

[files]
gf_pkg.sv ../../rtl/gf_pkg.sv
asap7_cells.sv ../unit/top/asap7_cells.sv
clock_gate.sv ../../rtl/clock_gate.sv
gf_mul.sv ../../rtl/gf_mul.sv
pending_split_ledger.sv
pending_split_solver_check.sv
prove: solver.sv ../../rtl/solver.sv
fault: solver.sv $MUTANT_BUILD/pending_split_solver/faulty/solver.sv
