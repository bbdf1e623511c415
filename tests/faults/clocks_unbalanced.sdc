# ----------------------------------------------------------------------------
# clocks_unbalanced.sdc  Constraints of the unbalanced clock input
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 909 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_delay -clock clk_core 100 [get_ports d]
set_output_delay -clock clk_core 100 [get_ports q]
