s/^set_clock_uncertainty -hold 8\.0000 \(clk\|ring_clk\)$/set_clock_uncertainty -hold 10.0000 \1/
