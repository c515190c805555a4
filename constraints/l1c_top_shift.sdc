source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_fabric
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# crossings
# The clocks are asynchronous and every crossing ends in a synchronizer or a Gray-coded FIFO pointer,
# so each path is bounded by one core period to keep the pointer bits skewed by less than a cycle, and has no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# test controls
# shift holds scan_en and test_mode high, so every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the buffer memories have a typical view only, so they get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fabric}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {clk_core clk_fabric}]]
set_load 10 [all_outputs]

# resets
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]
# The reset delays name the clock alone, without the mean-arrival reference pin, because the
# path bound below ignores clock latency and a reference pin would count it at the launch side only.
# The delay is the functional one, since the bound of one core period holds in every mode.
set_input_delay -clock clk_core -max 380 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_core_n]
set_input_delay -clock clk_fabric -max 380 [get_ports rst_fabric_n]
set_input_delay -clock clk_fabric -min 0 [get_ports rst_fabric_n]
# rst_core_n and rst_fabric_n are asynchronous at the pins and each feeds only reset synchronizers in both domains,
# so they get a path bound of one core period, counted without clock latency, and no hold check
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
# the partition view credits its clock latency on rst_core_n, so each partition pin gets the tighter bound of the functional mode
set partition_resets [get_pins -of_objects [get_cells -filter "ref_name == l1c_part" *] -filter "name == rst_core_n"]
set_max_delay 567 -ignore_clock_latency -from [get_ports rst_core_n] -to $partition_resets

# core ports
set core_inputs [get_ports -filter "direction == input" {core*}]
set core_outputs [get_ports -filter "direction == output" {core*}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI and message link
set fabric_inputs [get_ports -filter "direction == input" {axi_* msg_*}]
set fabric_outputs [get_ports -filter "direction == output" {axi_* msg_*}]
set_input_delay {*}$fabric_clock -max 3000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 3000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# error flags and test ports
set core_test_inputs [get_ports {scan_en test_mode bist_run}]
set core_test_outputs [get_ports {err_flags* bist_done bist_fail}]
set_input_delay {*}$core_clock -max 3000 $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max 3000 $core_test_outputs
set_output_delay {*}$core_clock -min 0 $core_test_outputs

# scan chains
# Chains 0 to 31 run through the partitions and 32 to 34 through the top's core domain, while chain 35 holds the fabric domain.
for {set chain 0} {$chain < 36} {incr chain} {
    set chain_clock [expr {$chain == 35 ? $fabric_clock : $core_clock}]
    set_input_delay {*}$chain_clock -max 3000 [get_ports scan_in[$chain]]
    set_input_delay {*}$chain_clock -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$chain_clock -max 3000 [get_ports scan_out[$chain]]
    set_output_delay {*}$chain_clock -min 0 [get_ports scan_out[$chain]]
}
