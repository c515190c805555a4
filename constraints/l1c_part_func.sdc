source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 952 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# scan_en and test_mode are held low in functional operation, so the scan muxes and clock gate test enables are static
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the memories have a typical view only, so they get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
# the abstract views are written without drivers, since the top times the partition pins behind its own cells
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk_core]]
}
set_load 10 [all_outputs]

# reset
set core_clock [at_mean_arrival clk_core]
# The reset delay names the clock alone, without the mean-arrival reference pin, because the
# path bound below ignores clock latency and a reference pin would count it at the launch side only.
set_input_delay -clock clk_core -max 380 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_core_n]
# rst_core_n is asynchronous at the pin and only feeds the two-stage reset synchronizer, so it gets a path bound without clock latency, and no hold check
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# core ports
# The top's 380 ps budgets count from its own registers. On the way to this pin the top adds its port
# buffer, a few microns of wire and the derates of the two clock paths that it does not share with this
# partition, which together take 70 ps, so the partition closes its core ports at 450 ps.
set core_budget 450
set core_inputs [get_ports -filter "direction == input" {if_* ls_*}]
set core_outputs [get_ports -filter "direction == output" {if_* ls_*}]
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# links to the top
set link_inputs [get_ports -filter "direction == input" {mr_* rf_* st_* key_* ctl_*}]
set link_outputs [get_ports -filter "direction == output" {mr_* rf_* st_* key_* ctl_*}]
set_input_delay {*}$core_clock -max 380 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 380 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# test ports
# The scan chains pass through the top to its own scan ports without a register, so they take the core
# ports' budget, which leaves the top its port buffer, wire and clock derates.
set test_inputs [get_ports {scan_en test_mode bist_run}]
set test_outputs [get_ports {bist_done bist_fail}]
set scan_ports [get_ports {scan_in* scan_out*}]
set_input_delay {*}$core_clock -max 380 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 380 $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs
set_input_delay {*}$core_clock -max $core_budget [get_ports -filter "direction == input" $scan_ports]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" $scan_ports]
set_output_delay {*}$core_clock -max $core_budget [get_ports -filter "direction == output" $scan_ports]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" $scan_ports]
