# Fill, supplies and the hand-off files of the routed block

source flow/open.tcl
source flow/checks.tcl

set output_dir [file dirname $::env(STAGE_OUT)]

if {![design_is_routed]} { error "final: the design has unrouted nets" }

# fill, in every flavour, so that each row's implant is continuous
# Decap cells are left out, because placed after routing they can break spacing to wires.
set fillers {}
foreach flavour $flavours { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies 1

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUT)
write_def $output_dir/6_final.def
write_verilog $output_dir/6_final.v

# parasitics
# The kit's extraction rules have one corner, so one SPEF serves slow and fast.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output_dir/6_final.spef
