# SAMPLE CLOCKS
# Each is a flop on clk_core, high in phases 0 to 3, so it rises at the
# core edge that starts phase 0 of every slot.
create_generated_clock -name adc_clk -source [get_ports clk_core] -divide_by 8 [get_ports adc_clk]
create_generated_clock -name vid_clk -source [get_ports clk_core] -divide_by 8 [get_ports vid_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {adc_clk vid_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {adc_clk vid_clk}]

# ADC PORTS
set adc_clk_at [at_mean_arrival adc_clk]
set_input_delay {*}$adc_clk_at -max 33.0 [get_ports {adc_data[*]}]
set_input_delay {*}$adc_clk_at -min 0.0 [get_ports {adc_data[*]}]
# The capture register loads only at the core edge that starts phase 5, five
# core periods after the adc_clk edge, because gc_frontend enables it in
# phase 4 alone. The next ADC word starts at the following adc_clk edge,
# three core periods after the capture, so hold is checked there.
set_multicycle_path -setup -end 5 -from [get_ports {adc_data[*]}]
set_multicycle_path -hold -end 7 -from [get_ports {adc_data[*]}]

# VIDEO PORTS
set vid_clk_at [at_mean_arrival vid_clk]
set_output_delay {*}$vid_clk_at -max 30.0 [get_ports {vid_data[*] vid_line}]
set_output_delay {*}$vid_clk_at -min -2.0 [get_ports {vid_data[*] vid_line}]
# The output register loads only at the core edge that starts phase 4, four
# core periods before the vid_clk edge that takes it (the testbench asserts
# that phase). It changes next at phase 4 of the following slot, four core
# periods after that edge, so hold is checked there.
set_multicycle_path -setup -start 4 -to [get_ports {vid_data[*] vid_line}]
set_multicycle_path -hold -start 7 -to [get_ports {vid_data[*] vid_line}]
