set clk_core_period 50.0
source [file join [file dirname [info script]] lilac_gc_common.sdc]

# MODE
# Scan shift: clock gates open, resets from the pin, chains shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# TESTER PORTS
# The chains enter on adc_data[3:0] and leave on vid_data[3:0]. The sample
# clock flops shift with the chains, so every other port is also timed
# against the clk_core pin, with the same tester budget of 20 ns each way.
set_input_delay -clock clk_core -max 20.0 [get_ports {adc_data[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {adc_data[*]}]
set_output_delay -clock clk_core -max 20.0 [get_ports {vid_data[*] vid_line adc_clk vid_clk}]
set_output_delay -clock clk_core -min 0.0 [get_ports {vid_data[*] vid_line adc_clk vid_clk}]

# CAPTURE REGISTER
# While scan_en is 1 the ADC capture register takes SCD, because every scan
# flop has its SCE on scan_en and the cell selects SCD when SCE is 1. The
# Liberty puts no condition on the hold check of D, so the unused D input
# would ask for 2 ns of delay in front of the functional capture. That check
# alone is cut. The chain heads keep theirs on SCD.
set_false_path -hold -from [get_ports {adc_data[*]}] -to [get_pins u_core/u_frontend/adc_q*/D]
