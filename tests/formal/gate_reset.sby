[options]
mode prove
timeout 300
multiclock on

[engines]
abc pdr

[script]
read_slang --ignore-assertions ditchling_pkg.sv sync_bit.sv reset_sync.sv memories.sv partition.sv channel_power.sv gate_control.sv symbol_counter.sv offset_tracker.sv aligner.sv align_bank.sv readout.sv ring_node.sv ditchling_sync.sv --top ditchling_sync
expose ditchling_sync/w:rst_gate_n ditchling_sync/w:gate_open ditchling_sync/w:chan_rst_smp_n
read_verilog -formal -sv gate_reset.sv
prep -top gate_reset
flatten
techmap
opt -fast
setundef -anyseq

[files]
../../rtl/ditchling_pkg.sv
../../rtl/sync_bit.sv
../../rtl/reset_sync.sv
memories.sv
partition.sv
../../rtl/channel_power.sv
../../rtl/gate_control.sv
../../rtl/symbol_counter.sv
../../rtl/offset_tracker.sv
../../rtl/aligner.sv
../../rtl/align_bank.sv
../../rtl/readout.sv
../../rtl/ring_node.sv
../../rtl/ditchling_sync.sv
gate_reset.sv
