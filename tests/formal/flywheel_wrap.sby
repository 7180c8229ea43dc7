[options]
mode prove
timeout 300
depth 2

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions ditchling_pkg.sv timing_flywheel.sv --top timing_flywheel
expose timing_flywheel/w:next_wrap timing_flywheel/w:wrapped timing_flywheel/w:phase timing_flywheel/w:drift timing_flywheel/w:locked timing_flywheel/w:peak_pending timing_flywheel/w:preamble_pending timing_flywheel/w:wrap_step timing_flywheel/w:preamble_offset
read_verilog -formal -sv flywheel_wrap.sv
prep -top flywheel_wrap
flatten
setundef -anyseq

[files]
../../rtl/ditchling_pkg.sv
../../rtl/timing_flywheel.sv
flywheel_wrap.sv
