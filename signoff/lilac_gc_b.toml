include = "signoff/lilac_gc_b.limits.toml"
design = "eco/change2/design.json"
patience = 4

# Die B is release 1.2's RTL placed and routed in the smaller outline, from
# the same synthesis as the chip of release 1.2.
[vars]
final = "build/lilac_gc_b/final"

[files]
synth = "build/lilac_gc_b/synth/lilac_gc.v"
odb = "$final/lilac_gc.odb"
gds = "$final/lilac_gc.gds"

# Power and IR drop are judged over the workload's peak window, where the
# canceller streams while the correlator and the adapter run.
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# The bench plants memory faults through this model's hook, so it stands in
# for the kit's model in every simulation.
# The platform's copy of the 1024x16 Liberty gives A_DOUT a max_capacitance
# of 6.4e-14 pF (a unit slip), so the kit's own files are named here.
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
model = ["build/eco2/src/tb/gc_tb_sram.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_fast_1p32V_m55C.lib" }
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["build/eco2/src/tb/gc_tb_sram.sv"]
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/eco2/src/tb/gc_tb_sram.sv"]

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


# The specification gives no board load. The SDC puts 10 pF on every output
# but spi_miso, whose tristate pad's tables end at 10 pF with the pad's own
# pin included, and which takes 8 pF. The sdc check holds them to these.
[[timing.port]]
name = ["adc_clk", "vid_clk", "vid_data*", "vid_line", "bist_done", "bist_fail"]
load_ff = 10000.0

[[timing.port]]
name = "spi_miso"
load_ff = 8000.0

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clkrst.u_reset_sync.*"]
reason = "chip reset, asserted at once and released through the two-stage reset synchronizer on clk_core"

# spi_sck runs only inside a frame, so no synchronizer could release these.
# The interface allows the first frame 100 ns after rst_n rises, a whole SCK
# period with no edge, so the release never meets an edge.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "asynchronous reset of the spi_sck flops, released while spi_sck is idle: the first frame may start 100 ns after rst_n rises (interface, Resets)"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi.edge_count*", "u_core.u_spi.spi_miso"]
reason = "frame clear of the SPI edge counter and MISO flop; in mode 0 spi_cs_n falls at least half an SCK period before the first rising edge and rises after the last, so the clear never changes next to an edge"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_core.u_mbist.u_start_sync.stage1"]
reason = "asynchronous BIST start pin, two stages on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle", "u_core.u_spi.ack"]
reason = "request toggle into clk_core and acknowledge toggle back into spi_sck, two stages each"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.command*", "u_core.u_spi.req_addr*", "u_core.u_spi.req_wdata*"]
to = ["u_core.u_regs.*"]
reason = "command, address and write data stay still from the request toggle until the next frame shifts them, a whole SCK period after gc_regs takes them on req from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.resp_rdata*"]
to = ["u_core.u_spi.req_wdata*"]
reason = "read data is loaded at edge 32 only when the acknowledge synchronizer shows the answer to this frame's request, two SCK periods after resp_rdata settled"

# SCAN
# The chains are stitched after placement. Their heads are the adc_data[3:0]
# pads and their tails reach vid_data[3:0] through the test_mode mux, which
# the RTL already has, so functional mode is compared with both held at 0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched by location after placement, with scan_en and test_mode held low in functional mode"

# HAND-OFF VIEWS
# make b-views writes them from die B's final database and make
# b-views-update copies them into views/die_b.
[[rebuilt]]
committed = "views/die_b/lilac_gc.lef"
built = "build/lilac_gc_b/views/lilac_gc.lef"

[[rebuilt]]
committed = "views/die_b/lilac_gc_slow.lib"
built = "build/lilac_gc_b/views/lilac_gc_slow.lib"

[[rebuilt]]
committed = "views/die_b/lilac_gc_typ.lib"
built = "build/lilac_gc_b/views/lilac_gc_typ.lib"

[[rebuilt]]
committed = "views/die_b/lilac_gc_fast.lib"
built = "build/lilac_gc_b/views/lilac_gc_fast.lib"

[[rebuilt]]
committed = "views/die_b/lilac_gc_pads.tsv"
built = "build/lilac_gc_b/views/lilac_gc_pads.tsv"

[[rebuilt]]
committed = "views/die_b/lilac_gc_scan_chains.tsv"
built = "build/lilac_gc_b/views/lilac_gc_scan_chains.tsv"

# OUTLINE
# The core fixed in die B's settings, 3,193 sites by 406 rows (implementation
# plan, Die B). The die area stands in the specification's limits.
[[goal]]
figure = "core_area_um2"
max = 2352112.0

# FAULTS
# The own checks of die B, each on a damaged copy of its input, as for die A.
# The floorplan check runs die A's script with die B's folder and settings.
[[fault]]
name = "pads_swapped"
build = "python3 tests/faults/swap_pads.py views/die_b/lilac_gc_pads.tsv west 1 2"
command = "python3 scripts/views_pads.py views/die_b/lilac_gc_pads.tsv doc/interface.rst"
says = "west slot 1: adc_data[1] (u_pad_adc_data_1), pin order has adc_data[0]"

[[fault]]
name = "scan_chain_short"
build = "python3 tests/faults/skip_scan_flop.py $final/lilac_gc.v $final/lilac_gc_scan_chains.tsv"
command = "python3 scripts/scan_shift.py $final/lilac_gc.v $final/lilac_gc_scan_chains.tsv"
says = "chain 2: first tail mismatch"
needs = ["$final/lilac_gc.v"]
release = true

[[fault]]
name = "bist_done_without_reset"
build = "python3 tests/faults/tie_off_reset.py $final/lilac_gc.v u_core/u_mbist/done"
command = "python3 scripts/reset_x.py $final/lilac_gc.v"
says = "flops unknown at the end of the reset, first u_core/u_mbist/done"
needs = ["$final/lilac_gc.v"]
release = true

[[fault]]
name = "spare_input_cut"
build = "CHECK_DB=$final/lilac_gc.odb openroad -exit -no_init -no_splash -threads 4 tests/faults/untie_spare.tcl"
command = "CHECK_DB=$final/lilac_gc.odb FLOW_SCRIPT=scripts/check_floorplan.tcl FLOW_BUILD=build/lilac_gc_b FLOW_THREADS=4 FLOW_SETTINGS=flow/settings_b.tcl openroad -exit -no_init -no_splash -threads 4 flow/level.tcl"
says = "FAIL spare_inputs"
needs = ["$final/lilac_gc.odb", "build/lilac_gc_b/synth.odb"]
release = true
