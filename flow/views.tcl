# Liberty view of one corner

source flow/load.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints constraints/pce_func.sdc
read_spef $build/final.spef
set corner $::env(FLOW_CORNERS)

# Drop the input drivers
# A driving cell would be counted into every input arc of the view, and the chip's own drivers come on top.
set_drive 0 [all_inputs]

# Write the view
write_timing_model -scene $corner -library_name pce_$corner $build/pce_$corner.lib
puts "Liberty view of corner $corner: $build/pce_$corner.lib"
