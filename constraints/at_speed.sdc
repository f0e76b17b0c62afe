# CLOCKS
create_clock -name core_clk -period 9.943 [get_ports core_clk]
create_clock -name fe_clk -period 36.456 [get_ports fe_clk]
create_clock -name ring_clk -period 80.0 [get_ports ring_clk]
create_clock -name tap_tck -period 100.0 [get_ports tap_tck]

set_clock_uncertainty -setup 0.299 [get_clocks core_clk]
set_clock_uncertainty -setup 1.094 [get_clocks fe_clk]
set_clock_uncertainty -setup 2.4 [get_clocks ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks tap_tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# FRONT-END INTERFACE
set fe_inputs [get_ports {fe_cell_re* fe_cell_im* fe_valid fe_symbol fe_frame}]
set fe_outputs [get_ports {fe_hold fe_res_data* fe_res_valid fe_res_last}]
set_input_delay -clock fe_clk -max 23.7 $fe_inputs
set_input_delay -clock fe_clk -min 2.0 $fe_inputs
set_output_delay -clock fe_clk -max 23.7 $fe_outputs
set_output_delay -clock fe_clk -min 0.0 $fe_outputs

# RING
set_input_delay -clock ring_clk -max 36.0 [get_ports {ring_sdi ring_load}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_sdi ring_load}]
set_output_delay -clock ring_clk -max 36.0 [get_ports ring_sdo]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_sdo]

# TEST ACCESS PORT
set_input_delay -clock tap_tck -max 50.0 [get_ports {tap_tms tap_tdi}]
set_input_delay -clock tap_tck -min 0.0 [get_ports {tap_tms tap_tdi}]

# tap_tdo changes on the falling edge of TCK, and the tester strobes it before
# the next falling edge, so the budget counts from the falling edge. Against the
# rising edge the path would have no time at all.
set_output_delay -clock tap_tck -clock_fall -max 50.0 [get_ports tap_tdo]
set_output_delay -clock tap_tck -clock_fall -min 0.0 [get_ports tap_tdo]

# CROSSINGS
# The four clocks have no phase relation, so hold between them means nothing
# and setup gives way to a bound on the data path alone, one period of the
# receiving clock unless noted. Each path between two clocks ends in a
# mer_sync, a reset synchronizer or a word held stable until a synchronized
# toggle or Gray pointer qualifies it.

# Cell FIFO write pointer and words, result FIFO read pointer, overflow toggle
set_max_delay -ignore_clock_latency 9.943 -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]

# Result FIFO write pointer and words, cell FIFO read pointer, link-up level,
# and the synchronized front-end link request into the front-end link reset
# synchronizer. The bound is the core period, not the fe_clk one, because a
# Gray pointer that moves every core cycle must reach all of its synchronizer
# flops within one count.
set_max_delay -ignore_clock_latency 9.943 -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# Ring request toggle and held frame, and both soft resets into the core reset
# synchronizers and request holds
set_max_delay -ignore_clock_latency 9.943 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Ring acknowledge toggle and held response
set_max_delay -ignore_clock_latency 80.0 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Soft resets into the front-end reset synchronizers
set_max_delay -ignore_clock_latency 36.456 -from [get_clocks ring_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks fe_clk]

# Core soft reset into the TAP link request hold
set_max_delay -ignore_clock_latency 100.0 -from [get_clocks ring_clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tap_tck]

# TAP BIST request toggle and held control word, and the TAP end's
# synchronized link request into its core_clk synchronizer
set_max_delay -ignore_clock_latency 9.943 -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]

# BIST acknowledge toggle and held status word, and the core end's
# synchronized TAP link request into its tap_tck synchronizer
set_max_delay -ignore_clock_latency 100.0 -from [get_clocks core_clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]

# RESETS
# rst_n and tap_trst_n change with no relation to any clock and reach only
# reset synchronizers and the clears of the request synchronizers in mission
# mode. They are bounded at one core period because in test mode rst_n
# bypasses the synchronizers, and its release must settle everywhere before
# the next capture edge.
set_max_delay 9.943 -from [get_ports {rst_n tap_trst_n}]

# INTERRUPT
# The host samples irq on its own clock, so the level has no cycle budget. Its
# path from the core register to the pad is bounded at two core periods.
set_max_delay -ignore_clock_latency 19.886 -to [get_ports irq]
