# ==============================================================================
# trial_lef.tcl
# Partition LEF for the top's trial, from the globally routed partition
# ==============================================================================

# The top is laid out against the partition before the partition is routed:
# its outline, pins and supply pins are final from the floorplan and grid on,
# and every layer is blocked over the whole partition, as in the routed
# abstract.

source flow/common/kit.tcl
source flow/layer_pair/config.tcl
set_thread_count $flow(threads)

set build $::env(FLOW_BUILD)

read_kit slow
read_db $build/7_grt.odb
write_abstract_lef -bloat_occupied_layers $build/trial/layer_pair.lef
