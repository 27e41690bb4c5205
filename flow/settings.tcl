# FLOORPLAN
set core_utilization 0.53
# The outline is the one frozen at RTL freeze, which the specification's
# limits hold, so a later netlist fills it a little more.
set core_side_um 1690.56
set site CoreSite
set row_height 3.78
set site_width 0.48
set pad_length 180.0
set bondpad_size 70.0
set sealring_allowance 70.0
set pad_to_core 35.0                     ;# two rings and three gaps
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pad order per side from the pin order table: west and east from south to
# north, north and south from west to east. A supply names its pad cell.
set pad_order(west) {
  adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] IOVDD VDD clk_core
  VSS IOVSS adc_clk adc_data[5] adc_data[6] adc_data[7] adc_data[8] adc_data[9]
}
set pad_order(east) {
  vid_data[0] vid_data[1] vid_data[2] vid_data[3] vid_data[4] IOVDD VDD vid_clk
  VSS IOVSS vid_line vid_data[5] vid_data[6] vid_data[7] vid_data[8] vid_data[9]
}
set pad_order(north) {
  rst_n test_mode scan_en VDD VSS IOVDD bist_start bist_done
  bist_fail IOVSS spi_cs_n spi_sck VDD VSS spi_mosi spi_miso
}
set pad_order(south) {
  IOVDD IOVSS VDD IOVDD IOVSS VSS IOVDD IOVSS
  IOVDD IOVSS VDD IOVDD IOVSS VSS IOVDD IOVSS
}
set supply_pad(VDD) sg13g2_IOPadVdd
set supply_pad(VSS) sg13g2_IOPadVss
set supply_pad(IOVDD) sg13g2_IOPadIOVdd
set supply_pad(IOVSS) sg13g2_IOPadIOVss

# MACROS
# Rows on the north and south core edges, west to east. The north row faces
# its pins south (R0), the south row is mirrored to face them north (MX).
set macro_row(north) {u_acc_a u_acc_b u_est}
set macro_row(south) {u_cap_in u_ref u_hist u_cap_out u_taps}
set macro_orient(north) R0
set macro_orient(south) MX
set macro_spacing 1.92                   ;# NWell reaches the macro edge
set macro_halo 10.0                      ;# no standard cell this close to a macro

# POWER GRID
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set mesh_width 2.2
set mesh_pitch 75.6
set mesh_offset 13.6
set rail_width 0.44
set sram_strap_width 2.2
set sram_strap_pitch 20.0
set sram_strap_offset 10.0

# ROUTING
set max_signal_layer Metal5
set min_route_layer Metal2

# SCAN
# Kept plain and off the chains: both reset synchronizer stages, every data
# synchronizer's first stage and the registers on spi_sck.
set scan_excluded_cells {*u_reset_sync/stage1* *u_reset_sync/stage2* *_sync/stage1*}
set scan_excluded_clocks {spi_sck}
set scan_heads {adc_data[0] adc_data[1] adc_data[2] adc_data[3]}
set scan_tails {vid_data[0] vid_data[1] vid_data[2] vid_data[3]}
set scan_column_um 30.0                  ;# width of one pass of the serpentine
set scan_mux_cell sg13g2_mux2_1

# PLACEMENT
set place_density 0.60
set decap_cell sg13g2_decap_8
set decap_fraction 0.06                  ;# 0.05 required, the rest for repair buffers
set decap_reach_um 100.0
set decap_pitch_um 65.0
set spare_fraction 0.02                  ;# 0.015 required, the rest for repair buffers
set spare_reach_um 150.0
set spare_pitch_um 200.0
set spare_group {
  sg13g2_dfrbp_1 sg13g2_dfrbp_1 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_inv_4 sg13g2_inv_4 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_buf_4
}

# REPAIR
set setup_slack_margin 0.0
set slew_margin 20
set cap_margin 20
