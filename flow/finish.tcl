source flow/common.tcl
source flow/settings.tcl
open_stage {slow fast}
set block [ord::get_db_block]

# FILL CELLS
# Plain fill only. Decap among routed wires can break the Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
save_stage

# HAND-OFF FILES
set final $build/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v
file copy -force $build/scan_chains.tsv $final/${design}_scan_chains.tsv
exec $::env(PYTHON_EXE) flow/stream.py $final/$design.def $final/$design.gds >@ stdout 2>@ stderr
exec $::env(PYTHON_EXE) flow/layout_picture.py $final/$design.gds $final/$design.png >@ stdout 2>@ stderr
