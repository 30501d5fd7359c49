# core clock
create_clock -name clk -period 10 [get_ports clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
# every output carries the 10 pF of a reference clock pad, so the data pads of a
# side see the same load as their reference
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
# The 10 pF of the specification is counted at the pin, pad included. The
# timer adds the bidirectional mdio pad's own input capacitance, up to 0.22 pF,
# to the port load, so the board's share there is 9.78 pF.
set_load 9.78 [get_ports mdio]
