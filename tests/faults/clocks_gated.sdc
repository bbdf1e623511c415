# ----------------------------------------------------------------------------
# clocks_gated.sdc  Constraints of the gated clock input
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 909 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_delay -clock clk_core 100 [get_ports d]
set_output_delay -clock clk_core 100 [get_ports q]
set_input_delay -clock clk_core 100 [get_ports enable]
set_case_analysis 0 [get_ports scan_en]
