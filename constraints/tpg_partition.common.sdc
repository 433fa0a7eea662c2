# CLOCK
switch $sdc_mode {
    func - flow - abstract { set period 8.316 }
    shift                  { set period 40.0 }
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# scan_mode selects the reset bypass and is static within a mode.
set_case_analysis [expr {$sdc_mode eq "shift"}] [get_ports scan_mode]
if {$sdc_mode ne "flow"} {
    # scan_en is held low in mission mode and high for shifting. The layout flow leaves it
    # free, so that the shift paths into the scan flops get hold repair too.
    set_case_analysis [expr {$sdc_mode eq "shift"}] [get_ports scan_en]
}

# PORT ENVIRONMENT
if {$sdc_mode ne "abstract"} {
    # The timing views of the block are written without a driving cell, since the model
    # would count it into every arc; the top drives the pins with its own cells.
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every port is registered on both sides of the boundary, so each side gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$period / 2}]
set data_inputs [get_ports {hit_* guard_* bx_* cfg_* scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# RESET
set_input_delay -clock clk 0.0 [get_ports rst_n]
# rst_n is asynchronous and is released through the reset synchronizer, or drives the resets
# directly in scan mode. Its wire is bounded to one period.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# The release is synchronized, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rst_n]
