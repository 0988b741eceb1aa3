source constraints/vfma_cluster.sdc

# core clock 30% faster than the specification's
# Defining the clock again keeps the uncertainty, port budgets and exceptions that the functional constraints set.
create_clock -name core_clk -period 824.5 [get_ports core_clk]
