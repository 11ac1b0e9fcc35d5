# repair margins on extracted parasitics, in ps
set eco_setup_margin 5
set eco_hold_margin 5
set eco_slew_margin 5
# the flow's extra hold margin at the memories covers the estimate of their clock wires, which extraction replaces
set eco_macro_hold_margin 0
