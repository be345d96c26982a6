# Functional mode of the ECO revision, in ps and fF

source constraints/func.sdc

# ECO budgets
# The link layer adds a parity check ahead of the completion port, and the descriptor interface
# moves to the south edge with a longer route to the packet engine. Both get 500 ps, their readies
# included, from the same mean clock arrival as the base budgets, which these replace.
port_budget clk 500 {cpl_valid cpl_tag* cpl_beat* cpl_last cpl_error cpl_data*} {cpl_ready}
port_budget clk 500 {desc_ready desc_flush_ready} {desc_valid desc_data* desc_flush_valid}
