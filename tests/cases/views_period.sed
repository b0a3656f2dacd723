s/^create_clock -name clk -period 1000\.0000 /create_clock -name clk -period 900.0000 /
