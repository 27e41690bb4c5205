set clk_core_period 50.0
source [file join [file dirname [info script]] lilac_gc_common.sdc]

# MODE
# Scan shift: clock gates open, resets from the pin, chains shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# TESTER PORTS
# The chains enter on adc_data[3:0] and leave on vid_data[3:0]. The sample
# clock flops shift with the chains, so the outputs are also timed against
# the clk_core pin, with the same tester budget of 20 ns each way.
set_input_delay -clock clk_core -max 20.0 [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3]}]
set_output_delay -clock clk_core -max 20.0 [get_ports {vid_data[*] vid_line adc_clk vid_clk}]
set_output_delay -clock clk_core -min 0.0 [get_ports {vid_data[*] vid_line adc_clk vid_clk}]

# UNUSED ADC BITS
# In shift mode adc_data[9:4] reach only the D input of the capture
# register, which the scan mux ignores, so the tester may drive them at any
# time and they are bounded like an asynchronous input.
set_max_delay -ignore_clock_latency $clk_core_period -from [get_ports {adc_data[4] adc_data[5] adc_data[6] adc_data[7] adc_data[8] adc_data[9]}]
set_false_path -hold -from [get_ports {adc_data[4] adc_data[5] adc_data[6] adc_data[7] adc_data[8] adc_data[9]}]

# CAPTURE REGISTER
# While scan_en is 1 the ADC capture register takes SCD, because every scan
# flop has its SCE on scan_en and the cell selects SCD when SCE is 1. The
# Liberty puts no condition on the hold check of D, so the unused D input
# would ask for 2 ns of delay in front of the functional capture. That check
# alone is cut. The chain heads keep theirs on SCD.
set_false_path -hold -from [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3]}] -to [get_pins u_core/u_frontend/adc_q*/D]
