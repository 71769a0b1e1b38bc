create_clock -name clk -period 937.500000 [get_ports {clk}]
set_clock_uncertainty -setup 28.000000 clk
set_clock_uncertainty -hold 10.000000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {held_reg/CLK}] [get_ports {din}]
set_input_delay 470.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {held_reg/CLK}] [get_ports {din}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {held_reg/CLK}] [get_ports {dbus[0]}]
set_input_delay 420.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {held_reg/CLK}] [get_ports {dbus[0]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {held_reg/CLK}] [get_ports {dbus[1]}]
set_input_delay 420.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {held_reg/CLK}] [get_ports {dbus[1]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {held_reg/CLK}] [get_ports {dout}]
set_output_delay 375.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {held_reg/CLK}] [get_ports {dout}]
set_load -pin_load 5.000000 [get_ports {dout}]
