# The standard part's flow constraints, then the two-cycle bank read of the deep log. Both
# are read from the project's root, where the flow runs.
source constraints/collagen_flow.sdc
source constraints/collagen_deep_func.sdc
