# ----------------------------------------------------------------------
# shp_sensor_func.sdc   Sensor partition, functional mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set period          10.0
set setup_margin    0.3
set hold_margin     0.05

# Ports to the top keep 30% of the period inside the partition
set outside         [expr {0.7 * $period}]
set south_delay     4.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_fe   -period $period [get_ports clk_fe]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock tree slew, held by the tree stage at the slow corner
set_max_transition 0.40 -clock_path [all_clocks]

# The SRAM clock pins are scheduled 0.5 ns ahead of their registers by the
# clock tree stage, which buffers the register branches; no latency is set here.

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in use, no bypass
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# South interface: sensor inputs on clk_fe
# ----------------------------------------------------------------------

set fe_reference [at_mean_arrival clk_fe]
set south_inputs [get_ports {p_valid p_word[*] n_valid n_word[*] epoch}]
set_input_delay {*}$fe_reference -max $south_delay $south_inputs
set_input_delay {*}$fe_reference -min 0.0          $south_inputs

# Clock-alive toggle, synchronized on clk_core at the top
set_output_delay {*}$fe_reference -max $outside [get_ports alive]
set_output_delay {*}$fe_reference -min 0.0      [get_ports alive]

# ----------------------------------------------------------------------
# North interface: pairs, credits, configuration on clk_core
# ----------------------------------------------------------------------

set core_reference [at_mean_arrival clk_core]
set north_inputs  [get_ports {sensor_rst_n pair_ready cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set north_outputs [get_ports {pair_valid pair_record[*] epoch_pulse cfg_done cfg_rdata[*]}]
set_input_delay  {*}$core_reference -max $outside $north_inputs
set_input_delay  {*}$core_reference -min 0.0      $north_inputs
set_output_delay {*}$core_reference -max $outside $north_outputs
set_output_delay {*}$core_reference -min 0.0      $north_outputs

# ----------------------------------------------------------------------
# Scan ports: chains 0 to 2 on clk_fe, chain 3 on clk_core
# ----------------------------------------------------------------------

set fe_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set fe_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$fe_reference   -max $outside $fe_scan_in
set_input_delay  {*}$fe_reference   -min 0.0      $fe_scan_in
set_output_delay {*}$fe_reference   -max $outside $fe_scan_out
set_output_delay {*}$fe_reference   -min 0.0      $fe_scan_out
set_input_delay  {*}$core_reference -max $outside [get_ports {scan_in[3]}]
set_input_delay  {*}$core_reference -min 0.0      [get_ports {scan_in[3]}]
set_output_delay {*}$core_reference -max $outside [get_ports {scan_out[3]}]
set_output_delay {*}$core_reference -min 0.0      [get_ports {scan_out[3]}]

# ----------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------

set_input_delay -clock clk_core 0.0 [get_ports rst_n]

# The pin reset is asynchronous to both clocks: its release must reach the
# reset synchronizers and data-path reset gates within one period, and
# hold against either clock has no meaning
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# Crossings between clk_fe and clk_core
# ----------------------------------------------------------------------

# Asynchronous clocks: Gray pointers, configuration request and
# acknowledge, strobe and reset request reach two-flop synchronizers and
# held data is read after them. Each path is bounded by one period of the
# capturing clock; hold between unrelated edges is meaningless.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_fe]   -to [get_clocks clk_core]
set_false_path -hold                        -from [get_clocks clk_fe]   -to [get_clocks clk_core]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold                        -from [get_clocks clk_core] -to [get_clocks clk_fe]
