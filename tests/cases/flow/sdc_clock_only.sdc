# The clock alone, so that every port and its register is unconstrained
create_clock -name clk -period 1111 [get_ports clk]
