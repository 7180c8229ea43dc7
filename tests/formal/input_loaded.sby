[options]
mode prove
timeout 300

[engines]
abc pdr

[script]
read_slang --ignore-assertions chan_input.sv --top chan_input
expose chan_input/w:sample_present
read_verilog -formal -sv input_loaded.sv
prep -top input_loaded
flatten
techmap
opt -fast
setundef -anyseq

[files]
../../rtl/chan_input.sv
input_loaded.sv
