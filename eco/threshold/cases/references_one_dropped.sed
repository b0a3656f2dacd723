0,/-clock \[get_clocks {clk}\].*-reference_pin/s/ -reference_pin \[get_pins {[^}]*}\]//
