source flow/common.tcl

# NETLIST
foreach lef $lefs {
  read_lef $lef
}
load_libraries {slow fast}
read_verilog $build/synth/$design.v
link_design $design

save_stage
