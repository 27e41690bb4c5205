include = "signoff/lilac_gc.limits.toml"
design = "design.json"

[files]
synth = "build/lilac_gc/synth/lilac_gc.v"
odb = "build/lilac_gc/final/lilac_gc.odb"
gds = "build/lilac_gc/final/lilac_gc.gds"

# The bench plants memory faults through this model's hook, so it stands in
# for the kit's model in every simulation.
# The platform's copy of the 1024x16 Liberty gives A_DOUT a max_capacitance
# of 6.4e-14 pF (a unit slip), so the kit's own files are named here.
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
model = ["tb/gc_tb_sram.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_fast_1p32V_m55C.lib" }
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/gc_tb_sram.sv"]
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/gc_tb_sram.sv"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/lilac_gc_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lilac_gc_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lilac_gc_shift.sdc"]

# The SDC puts 10 pF of board on every output, above the output pads' own
# Liberty limits (0.7 to 2.6 pF) but inside their tables (10 to 30 pF).
[[timing.macro_pin]]
name = ["u_pad_adc_clk/pad", "u_pad_vid_clk/pad", "u_pad_vid_data_*/pad", "u_pad_vid_line/pad",
        "u_pad_spi_miso/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "board load of 10 pF on each output pad, within the pad's timing tables but above its Liberty max_capacitance"


# The specification gives no board load. The SDC puts 10 pF on every output,
# which the sdc check holds to a stated load.
[[timing.port]]
name = ["adc_clk", "vid_clk", "vid_data*", "vid_line", "spi_miso", "bist_done", "bist_fail"]
load_ff = 10000.0

# Memory BIST runs with the functional clocks and ports, so its budgets are
# the functional ones.
[[timing.port]]
name = "adc_data*"
modes = ["mbist"]
input_ns = [0.0, 33.0]

[[timing.port]]
name = ["vid_data*", "vid_line"]
modes = ["mbist"]
output_ns = [-2.0, 30.0]

[[timing.port]]
name = "spi_mosi"
modes = ["mbist", "shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["mbist", "shift"]
output_ns = [0.0, 20.0]

# Scan shift at 20 MHz: the tester takes 20 ns of the 50 ns period each way,
# counted at the clk_core pin.
[[timing.port]]
name = ["adc_data[0]", "adc_data[1]", "adc_data[2]", "adc_data[3]"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["vid_data*", "vid_line", "adc_clk", "vid_clk"]
modes = ["shift"]
output_ns = [0.0, 20.0]
