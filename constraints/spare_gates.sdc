# Spare clock gates

# Time the spare flops as if their gates were enabled
# The gates are tied off, which stops the clock at them. The layout sessions and the clock tree check read this
# file after each mode's own, so that the tree is built and measured to the spare flops as a metal change that ties
# a gate on would find it. Sign-off and the hand-off views read the modes without it.
set_case_analysis 1 [get_pins -quiet spare_*_gate/GATE]
