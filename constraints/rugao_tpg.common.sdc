# MODES
# clk and hclk come from unrelated sources; in shift mode the tester runs both at 40 ns. Port
# budgets are those of the interface in mission mode; for shifting every port gets half the
# period.
switch $sdc_mode {
    func - flow - abstract {
        set core_period 8.316
        set fabric_period 24.95
        set hit_budget 3.3
        set segment_budget 4.2
        set bus_budget 11.0
    }
    shift - abstract_shift {
        set core_period 40.0
        set fabric_period 40.0
        set hit_budget 20.0
        set segment_budget 20.0
        set bus_budget 20.0
    }
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# scan_mode selects the reset bypass and is static within a mode.
set_case_analysis [expr {$sdc_mode in {shift abstract_shift}}] [get_ports scan_mode]
if {$sdc_mode ne "flow"} {
    # scan_en is held low in mission mode and high for shifting. The layout flow leaves it
    # free, so that the shift paths into the scan flops get hold repair too.
    set_case_analysis [expr {$sdc_mode in {shift abstract_shift}}] [get_ports scan_en]
}

# PORT ENVIRONMENT
if {$sdc_mode ni {abstract abstract_shift}} {
    # The timing views of the block are written without a driving cell, since the model
    # would count it into every arc; the chip drives the pins with its own cells.
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports seg_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# HIT AND SEGMENT PORTS
set_input_delay {*}$core -max $hit_budget [get_ports hit*]
set_input_delay {*}$core -min 0.0 [get_ports hit*]
set_output_delay {*}$core -max $segment_budget [get_ports seg_*]
set_output_delay {*}$core -min 0.0 [get_ports seg_*]

# AHB PORTS
# hresetn is used directly by the slave, so its release is timed like the bus inputs.
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -max $bus_budget $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max $bus_budget [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# SCAN PORTS
# Every chain starts on core flops inside a partition. Chain 0 ends on the AHB slave's
# fabric flops, so its output is timed on hclk.
set scan_budget [expr {$core_period / 2}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
# In the flow scan_en carries delays on both clocks, each added to the other. Those of an
# earlier read are removed first, since an added delay would stand beside the one taken before
# the clock tree was built. The removal warns on a first read, so its output is kept.
if {$sdc_mode eq "flow"} {
    with_output_to_variable removed {
        unset_input_delay -clock clk [get_ports scan_en]
        unset_input_delay -clock hclk [get_ports scan_en]
    }
}
# Only the flow times scan_en, with the mission period; shifting gives it 20 ns of a 40 ns period.
# The flow therefore gives it no budget of its own, which still leaves 8.3 ns inside the die.
set scan_enable_budget [expr {$sdc_mode eq "flow" ? 0.0 : $scan_budget}]
set_input_delay {*}$core -max $scan_enable_budget -add_delay [get_ports scan_en]
set_input_delay {*}$core -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_output_delay {*}$fabric -max $scan_budget [get_ports scan_out[0]]
set_output_delay {*}$fabric -min 0.0 [get_ports scan_out[0]]
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$fabric -max $scan_enable_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_en]
    # The layout flow leaves scan_en free. It reaches flops of both clocks, so it is timed
    # against each clock on its own and never from one clock to the other.
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
    # The same for the other direction.
    set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}
# The lockup latch passes data from clk to hclk only while shifting, when both clocks run at
# 40 ns in phase and the shift constraints time it. In mission mode the fabric flop behind it
# takes no scan data and the two clocks are unrelated, so the path is bounded like the other
# crossings, to one core period, with no hold check.
set lockup [get_cells -quiet scan_lockup_*]
if {$sdc_mode ni {shift abstract_shift} && [llength $lockup]} {
    set lockup_outputs [get_pins -of_objects $lockup -filter "direction == output"]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -through $lockup_outputs \
        -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks clk] -through $lockup_outputs -to [get_clocks hclk]
}

# PARTITION SCAN INPUTS
# With scan_en low no register or output of a partition depends on its scan_in pins: the
# partition's netlist is proved equal to its RTL with scan_en held at 0, and the RTL reads
# scan_in nowhere. A chain that crosses the die from the west-edge scan pins to a partition is
# therefore timed in shift mode only. The flow keeps its hold check, so that shifting gets
# hold repair.
if {$sdc_mode in {func abstract}} {
    set_false_path -to [get_pins u_part*/scan_in*]
} elseif {$sdc_mode eq "flow"} {
    set_false_path -setup -to [get_pins u_part*/scan_in*]
}

# CORE RESET
set_input_delay -clock clk 0.0 [get_ports rst_n]
# rst_n is asynchronous and is released through the reset synchronizers of the top and of
# each partition, or drives the resets directly in scan mode. Its wire is bounded to one core
# period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The release is synchronized, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rst_n]

# CLOCK-DOMAIN CROSSINGS
# Each crossing is bounded to one core period, so that a synchronizer keeps its settling time
# and a held word arrives well before its qualifier. Hold has no meaning across unrelated
# clocks, so each crossing also drops its hold check.
set request_sync [get_pins u_register_file.u_req_sync.stage1*/D]
set held_words [get_cells u_ahb_slave.held_*]
set core_sync [get_pins u_ahb_slave.u_core_sync.stage1*/D]
set read_words [get_pins u_ahb_slave.ahb_hrdata*/D]
# The request enters the core through its two-stage synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
# No hold check on the request synchronizer's first stage.
set_false_path -hold -from [get_clocks hclk] -to $request_sync
# The held address, direction and write data are stable while req is high.
set_max_delay $core_period -ignore_clock_latency -from $held_words -to [get_clocks clk]
# No hold check from the held words into the core.
set_false_path -hold -from $held_words -to [get_clocks clk]
# ack and core-ready enter the fabric domain through a two-stage synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $core_sync
# No hold check on that synchronizer's first stage.
set_false_path -hold -from [get_clocks clk] -to $core_sync
# The read data are stable while ack is high.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $read_words
# No hold check from the core's read data into the bus registers.
set_false_path -hold -from [get_clocks clk] -to $read_words
