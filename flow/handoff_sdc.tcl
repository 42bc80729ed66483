source flow/common.tcl

# One mode a session. Its constraints are read on the extracted final layout, so that every port
# budget counts from the mean arrival of the built tree, and written out with the reference pins
# and figures resolved: the hand-off constraints need none of the project's procs.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1

read_db $build/10_final.odb
read_libraries ss
read_spef $build/10_final.spef
set flow_sdc constraints/$level/$mode.sdc
read_constraints

write_sdc -no_timestamp -digits 4 $build/${level}_$mode.sdc
puts "wrote $build/${level}_$mode.sdc"
