[options]
mode prove
timeout 300

[engines]
abc pdr

[script]
read_slang --ignore-assertions ditchling_pkg.sv readout.sv --top readout
expose readout/w:queue_count readout/w:queue_kept readout/w:pop readout/w:tail_late
read_verilog -formal -sv readout_start_time.sv
prep -top readout_start_time
flatten
techmap
opt -fast
setundef -anyseq

[files]
../../rtl/ditchling_pkg.sv
../../rtl/readout.sv
readout_start_time.sv
