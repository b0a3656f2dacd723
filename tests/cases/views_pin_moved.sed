s/^  PIN clk$/  PIN clk_moved/
s/^  END clk$/  END clk_moved/
s/^  PIN ring_clk$/  PIN clk/
s/^  END ring_clk$/  END clk/
s/^  PIN clk_moved$/  PIN ring_clk/
s/^  END clk_moved$/  END ring_clk/
