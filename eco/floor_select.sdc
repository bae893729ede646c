# The variance leaves its stage-8 register about 0.5 ns into the cycle, and
# the stage-9 cone behind the selection has about 1.7 ns to spare at the slow
# corner, so the selection is asked for 1 ns. The floor is a static register.
create_clock -name clk -period 10
set_input_delay 0.5 -clock clk [get_ports variance*]
set_input_delay 0.0 -clock clk [get_ports floor*]
set_output_delay 8.5 -clock clk [get_ports selected*]
