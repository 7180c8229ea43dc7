[options]
mode prove
timeout 300
multiclock on

[engines]
abc pdr

[script]
read_slang --ignore-assertions ditchling_pkg.sv sync_bit.sv reset_sync.sv memories.sv chan_input.sv cp_autocorr.sv plateau_detect.sv peak_detect.sv preamble_xcorr.sv timing_flywheel.sv cp_strip.sv pair_fifo.sv chan_control.sv chan_ring_node.sv chan_settings.sv sync_channel.sv --top sync_channel
expose sync_channel/w:u_ring_node.request sync_channel/w:u_ring_node.ack_cfg sync_channel/w:u_ring_node.loaded_cfg sync_channel/w:u_ring_node.bundle_current sync_channel/w:smp_rst_n sync_channel/w:u_settings.request_seen sync_channel/w:ack
read_verilog -formal -sv settings_offer.sv
prep -top settings_offer
flatten
techmap
opt -fast
setundef -anyseq

[files]
../../rtl/ditchling_pkg.sv
../../rtl/sync_bit.sv
../../rtl/reset_sync.sv
memories.sv
../../rtl/chan_input.sv
../../rtl/cp_autocorr.sv
../../rtl/plateau_detect.sv
../../rtl/peak_detect.sv
../../rtl/preamble_xcorr.sv
../../rtl/timing_flywheel.sv
../../rtl/cp_strip.sv
../../rtl/pair_fifo.sv
../../rtl/chan_control.sv
../../rtl/chan_ring_node.sv
../../rtl/chan_settings.sv
../../rtl/sync_channel.sv
settings_offer.sv
