# ----------------------------------------------------------------------------
# bgc_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# Times in ps and loads in fF, as in the ASAP7 standard-cell Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_noc -period 1250 [get_ports clk_noc]
set_clock_uncertainty -setup 38 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks clk_noc]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so they carry 10% at every corner.
set sram_masters [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan multiplexers and clock gate test pins off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode captures through D, never SI.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# West input stream and east output stream (clk_core)
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk_core]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$outside -max 365 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 455 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# ----------------------------------------------------------------------------
# South AXI4 master (clk_noc)
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk_noc]
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bresp* m_axi_bvalid
                           m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_awaddr* m_axi_awlen* m_axi_awvalid m_axi_wdata* m_axi_wstrb*
                            m_axi_wlast m_axi_wvalid m_axi_bready m_axi_araddr* m_axi_arlen*
                            m_axi_arvalid m_axi_rready}]
set_input_delay {*}$outside -max 500 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 500 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# ----------------------------------------------------------------------------
# North resets and test ports
# ----------------------------------------------------------------------------
# Chains 0 to 13 run on clk_core and chains 14 and 15 on clk_noc.
set outside [at_mean_arrival clk_core]
set core_north_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                 scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                                 scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13]}]
set_input_delay {*}$outside -max 365 $core_north_inputs
set_input_delay {*}$outside -min 0 $core_north_inputs
set_output_delay {*}$outside -max 455 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

set outside [at_mean_arrival clk_noc]
set noc_north_inputs [get_ports {scan_in[14] scan_in[15]}]
set noc_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 365 $noc_north_inputs
set_input_delay {*}$outside -min 0 $noc_north_inputs
set_output_delay {*}$outside -max 455 $noc_scan_outputs
set_output_delay {*}$outside -min 0 $noc_scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# A reset pin has no arrival relative to its clock. The zero delay only makes its paths clocked, and the bound below replaces the budget.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_noc 0 [get_ports rst_noc_n]

# Each reset pin is asynchronous: it enters its own synchronizer and gates the handshake outputs of its domain directly.
set_max_delay -ignore_clock_latency 900 -from [get_ports {rst_core_n rst_noc_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_noc_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk_core and clk_noc are asynchronous. Crossings pass Gray-coded pointers through synchronizers, so each path is bounded by one core period.
set_max_delay -ignore_clock_latency 900 -from [get_clocks clk_core] -to [get_clocks clk_noc]
# Bound of the NoC-to-core crossings, as above.
set_max_delay -ignore_clock_latency 900 -from [get_clocks clk_noc] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]
