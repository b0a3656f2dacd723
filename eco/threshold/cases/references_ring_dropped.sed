/-clock \[get_clocks {ring_clk}\]/d
