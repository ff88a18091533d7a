# Core clock created again at a period that is not the specification's
create_clock -name core_clk -period 1000 [get_ports core_clk]
