# times in ps, loads in fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name dfe_clk -period 1627.6 [get_ports dfe_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan held off in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set dfe [at_mean_arrival dfe_clk]

# DFE slots
set dfe_inputs [get_ports {dfe_iq[*] dfe_tag[*] dfe_valid}]
set_input_delay {*}$dfe -max 730 $dfe_inputs
set_input_delay {*}$dfe -min 0 $dfe_inputs

# FFT stream
set_input_delay {*}$main -max 500 [get_ports fft_tready]
set_input_delay {*}$main -min 0 [get_ports fft_tready]
set stream_outputs [get_ports {fft_tdata[*] fft_tuser[*] fft_tlast fft_tvalid}]
set_output_delay {*}$main -max 500 $stream_outputs
set_output_delay {*}$main -min 0 $stream_outputs

# power handshake
set_input_delay {*}$main -max 400 [get_ports {pwr_off_req pwr_good}]
set_input_delay {*}$main -min 0 [get_ports {pwr_off_req pwr_good}]
set_output_delay {*}$main -max 400 [get_ports pwr_off_ack]
set_output_delay {*}$main -min 0 [get_ports pwr_off_ack]

# test ports, chain 34 on dfe_clk and the rest on clk
set main_test_inputs {scan_en test_mode}
set main_scan_outputs {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend main_test_inputs "scan_in\[$chain\]"
    lappend main_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$main -max 500 [get_ports $main_test_inputs]
set_input_delay {*}$main -min 0 [get_ports $main_test_inputs]
set_output_delay {*}$main -max 500 [get_ports $main_scan_outputs]
set_output_delay {*}$main -min 0 [get_ports $main_scan_outputs]
set_input_delay {*}$dfe -max 500 [get_ports {scan_in[34]}]
set_input_delay {*}$dfe -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$dfe -max 500 [get_ports {scan_out[34]}]
set_output_delay {*}$dfe -min 0 [get_ports {scan_out[34]}]
# scan data moves only in shift, so the scan inputs have no functional paths
set_false_path -from [get_ports {scan_in[*]}]
# and neither have the scan outputs, which cross the die from every partition
set_false_path -to [get_ports {scan_out[*]}]

# resets, each released through a reset synchronizer in both clock domains. They are asynchronous, so
# their input delays count from the clocks' sources with no reference pin, and the bound below holds
# the path from the port to the synchronizers alone, whatever the tree's latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock dfe_clk 0 [get_ports dfe_rst_n]
# the synchronizers take the resets asynchronously, and the bound keeps their assertion within
# one clk period of every synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n dfe_rst_n}]
# the synchronizers release the resets, so no hold check applies to the asynchronous pins
set_false_path -hold -from [get_ports {rst_n dfe_rst_n}]

# the Gray pointers, the slots of the crossing FIFO and the synchronized resets cross from dfe_clk
# to clk. The bound of one clk period keeps the pointer bits within one cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dfe_clk] -to [get_clocks clk]
# the same bound for the read pointer and the reset that cross from clk to dfe_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks dfe_clk]
# the two-stage synchronizers make hold between the clocks meaningless
set_false_path -hold -from [get_clocks dfe_clk] -to [get_clocks clk]
# likewise from clk to dfe_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks dfe_clk]
