# Split pending proof, part 1: the input FIFO's read pipeline (no assumptions)

[tasks]
prove
fault

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top pending_split_fifo_check asap7_cells.sv clock_gate.sv sync_2ff.sv rx_fifo.sv pending_split_ledger.sv pending_split_fifo_check.sv
prep -top pending_split_fifo_check

[files]
asap7_cells.sv ../unit/top/asap7_cells.sv
clock_gate.sv ../../rtl/clock_gate.sv
sync_2ff.sv ../../rtl/sync_2ff.sv
pending_split_ledger.sv
pending_split_fifo_check.sv
prove: rx_fifo.sv ../../rtl/rx_fifo.sv
fault: rx_fifo.sv $MUTANT_BUILD/pending_split_fifo/faulty/rx_fifo.sv
