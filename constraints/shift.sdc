# CLOCKS
# The tester drives all four clock pads from one timing generator at 25 MHz, so
# they are timed together, with no exception between them
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fe_clk -period 40.0 [get_ports fe_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tap_tck -period 40.0 [get_ports tap_tck]

set_clock_uncertainty -setup 1.2 [all_clocks]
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
# fe_cell_re and fe_cell_im[5:0] carry the scan inputs, fe_res_data the scan
# outputs through the muxes at the pads
set fe_inputs [get_ports {fe_cell_re* fe_cell_im* fe_valid fe_symbol fe_frame}]
set fe_outputs [get_ports {fe_hold fe_res_data* fe_res_valid fe_res_last}]
set_input_delay -clock fe_clk -max 20.0 $fe_inputs
set_input_delay -clock fe_clk -min 2.0 $fe_inputs
set_output_delay -clock fe_clk -max 20.0 $fe_outputs
set_output_delay -clock fe_clk -min 0.0 $fe_outputs

# RING
set_input_delay -clock ring_clk -max 20.0 [get_ports {ring_sdi ring_load}]
set_input_delay -clock ring_clk -min 2.0 [get_ports {ring_sdi ring_load}]
set_output_delay -clock ring_clk -max 20.0 [get_ports ring_sdo]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_sdo]

# TEST ACCESS PORT
set_input_delay -clock tap_tck -max 20.0 [get_ports {tap_tms tap_tdi}]
set_input_delay -clock tap_tck -min 2.0 [get_ports {tap_tms tap_tdi}]

# tap_tdo still changes on the falling edge of TCK, so the tester strobe counts
# from that edge here too
set_output_delay -clock tap_tck -clock_fall -max 20.0 [get_ports tap_tdo]
set_output_delay -clock tap_tck -clock_fall -min 0.0 [get_ports tap_tdo]

# TEST PINS
# Scan shift: test_mode and scan_en high, so scan_shift selects the chains at
# the output muxes, the clock gates are open and the macros are disabled
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# RESETS
# The tester holds rst_n and tap_trst_n inactive through shift. They keep the
# same bound as at speed, one core period, since rst_n reaches every flop
# through the reset bypass.
set_max_delay 9.943 -from [get_ports {rst_n tap_trst_n}]

# INTERRUPT
# irq is not strobed in shift, and keeps its bound of two core periods from
# the mission modes
set_max_delay -ignore_clock_latency 19.886 -to [get_ports irq]

# FUNCTIONAL DATA PINS
# scan_en is held at 1, so every scan flop takes SCD and its D pin cannot
# change Q. The kit's hold check on D does not depend on SCE, so the mission
# paths between registers, crossings included, would be held to the shift
# clocks' skew. Their setup keeps its bound, and paths from the ports keep
# their hold check. Every SCE pin is driven from the test_mode and scan_en
# gate, which flow/flow_checks.tcl asserts on the stitched database.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == D"]
