# ==============================================================================
# port_budgets.tcl
# Partition port budgets of the 256-superstrip derivative
# ==============================================================================

# Read by the partition's constraints (PORT_BUDGETS). Each value is the top's
# share in ns of a path across the partition edge, counted from the mean
# clock arrival at the partition's registers; the partition has the rest of
# 8.503 - 0.25 = 8.25 ns. The trial starts from release 1.3's budgets.

set budget_reset         3.5
set budget_test          4.5
set budget_hits          5.4
set budget_sequence_in   4.5
set budget_sequence_out  4.5
set budget_road          4.5
set budget_bucket        4.5
set budget_stall         5.5
set budget_spill_in      4.5
set budget_spill_out     4.5
set budget_mbist_in      4.5
set budget_mbist_out     4.5
