# ==============================================================================
# port_budgets.tcl
# Partition port budgets of the 256-superstrip derivative
# ==============================================================================

# Read by the partition's constraints (PORT_BUDGETS). Each value is the top's
# share in ns of a path across the partition edge, counted from the mean
# clock arrival at the partition's registers; the partition has the rest of
# 8.503 - 0.25 = 8.25 ns.
#
# Derived from the trial: both levels placed with release 1.3's budgets, the
# top against views whose arcs use the whole budget (make budget-split-s256).
# Each budget is the most that the top's side needed at any of the four
# copies plus 1.0 ns for the tree, hold repair and routes, where that leaves
# the partition at least 0.3 ns of its placed slack, rounded to 0.1 ns. Two
# groups were set again on the globally routed trial. The hits need the top's
# hold delay cells at the partition's hit pins, which come with the tree: the
# top's side was 5.51 to 5.56 ns at the four copies against 5.4, and 5.84 ns
# for hit_ready at u_pair3 once the hits had 5.8, while the partition allows
# 6.17 ns, so they take 6.0 ns. The reset's window is
# narrow: the top's side at u_pair0 (the reset synchronizer at the middle
# channel, 3 mm away) was 3.82 and then 4.29 ns on the placed top, and the
# partition's reset tree allows 4.50 ns once globally routed, so it takes
# 4.4 ns.
#
#   group          trial   top's side at the copies     partition  budget
#                  budget  pair0  pair1  pair2  pair3   slack
#   reset          3.5     3.32   2.98   2.71   2.41    0.536      4.4
#   hits, in       5.4     4.42   4.43   4.43   4.43    0.658      6.0
#   hits, out      5.4     4.38   4.39   4.38   4.39    2.295
#   sequence, in   4.5     3.01   2.57   2.52   2.95    0.992      4.0
#   sequence, out  4.5     2.11   1.56   1.60   3.37    2.043      4.4
#   roads          4.5     3.00   1.91   2.52   3.24    2.269      4.2
#   buckets        4.5     0.67   2.12   3.26   3.47    1.567      4.5
#   stall          5.5     0.88   1.82   3.72   4.16    1.998      5.2
#   spill, in      4.5     1.88   0.50   1.06   2.06    0.858      3.1
#   spill, out     4.5     2.73   1.13   1.97   3.14    2.839      4.1
#   MBIST, in      4.5     2.77   2.34   2.94   3.38    1.452      4.4
#   MBIST, out     4.5     2.50   1.08   2.36   3.44    3.150      4.4
#
# The test inputs are static in every sign-off mode and keep 4.5 ns.

set budget_reset         4.4
set budget_test          4.5
set budget_hits          6.0
set budget_sequence_in   4.0
set budget_sequence_out  4.4
set budget_road          4.2
set budget_bucket        4.5
set budget_stall         5.2
set budget_spill_in      3.1
set budget_spill_out     4.1
set budget_mbist_in      4.4
set budget_mbist_out     4.4
