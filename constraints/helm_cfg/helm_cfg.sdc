# helm_cfg constraints for every mode, in ps and fF

# Mode, periods and drivers
# SIGNOFF_MODE, where signoff sets it, wins over the mode that func.sdc or shift.sdc chose.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {![info exists sdc_mode]} {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "helm_cfg.sdc: mode $sdc_mode is neither func nor shift"
}

set func_period 1058.2
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_period $::env(CORE_PERIOD_PS)
}
set core_period [expr {$sdc_mode eq "shift" ? 10000.0 : $func_period}]
set apb_period 10000.0

if {[info exists ::env(PORT_DRIVERS)]} {
    set port_drivers $::env(PORT_DRIVERS)
}
if {![info exists port_drivers]} {
    set port_drivers 1
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Test controls
# Scan enable and test mode are low in functional mode and high while the chains shift,
# which also hands the reset pins straight to both domains.
set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs, typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Shares of the core period
set south_share 0.3539
set vliw_share 0.4522
set axi_share 0.5014
set ldst_share 0.5014
set test_share 0.10

# Port budgets at the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Array, south edge
set_output_delay {*}$core_outside -max [expr {$south_share * $core_period}] [get_ports {cfg_word cfg_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {cfg_word cfg_valid}]
set_input_delay {*}$core_outside -max [expr {$south_share * $core_period}] [get_ports {array_exit array_status}]
set_input_delay {*}$core_outside -min 0 [get_ports {array_exit array_status}]

# VLIW front end
set vliw_inputs [get_ports -filter "direction == input" vliw_*]
set vliw_outputs [get_ports -filter "direction == output" vliw_*]
set_input_delay {*}$core_outside -max [expr {$vliw_share * $core_period}] $vliw_inputs
set_input_delay {*}$core_outside -min 0 $vliw_inputs
set_output_delay {*}$core_outside -max [expr {$vliw_share * $core_period}] $vliw_outputs
set_output_delay {*}$core_outside -min 0 $vliw_outputs

# AXI4 read port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_outside -max [expr {$axi_share * $core_period}] $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max [expr {$axi_share * $core_period}] $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Load/store pass-through
set_input_delay {*}$core_outside -max [expr {$ldst_share * $core_period}] [get_ports ldst_in]
set_input_delay {*}$core_outside -min 0 [get_ports ldst_in]
set_output_delay {*}$core_outside -max [expr {$ldst_share * $core_period}] [get_ports ldst_out]
set_output_delay {*}$core_outside -min 0 [get_ports ldst_out]

# Scan
# Chain 18 runs on apb_clk, so its ports count from that clock.
set core_chain_in [get_ports {scan_en test_mode}]
set core_chain_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_chain_in [get_ports "scan_in\[$chain\]"]
    lappend core_chain_out [get_ports "scan_out\[$chain\]"]
}
set apb_chain_in [get_ports {scan_in[18]}]
set apb_chain_out [get_ports {scan_out[18]}]
set_input_delay {*}$core_outside -max [expr {$test_share * $core_period}] $core_chain_in
set_input_delay {*}$core_outside -min 0 $core_chain_in
set_output_delay {*}$core_outside -max [expr {$test_share * $core_period}] $core_chain_out
set_output_delay {*}$core_outside -min 0 $core_chain_out
set_input_delay {*}$apb_outside -max [expr {$test_share * $apb_period}] $apb_chain_in
set_input_delay {*}$apb_outside -min 0 $apb_chain_in
set_output_delay {*}$apb_outside -max [expr {$test_share * $apb_period}] $apb_chain_out
set_output_delay {*}$apb_outside -min 0 $apb_chain_out

# APB
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
if {$sdc_mode eq "func"} {
    # Both reset pins are asynchronous. Their assertion clears the synchronizers at once and runs on
    # through them into each domain, so we bound it to one core period, as the crossings below.
    set_max_delay -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}] $func_period
    # Release reaches each domain only through its synchronizer's own clock edges, so removal is not timed here.
    set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
} else {
    set_input_delay {*}$core_outside -max [expr {$test_share * $core_period}] [get_ports rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$apb_outside -max [expr {$test_share * $apb_period}] [get_ports apb_rst_n]
    set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]
    # With test_mode high the pins pass around the synchronizers, whose outputs then reach nothing, so
    # the release of the synchronizers' own flops is not timed in this mode.
    set_false_path -hold -from [get_ports {rst_n apb_rst_n}] -to [get_pins -quiet {*reset*stage*_n*/RESETN}]
}

# Crossings between the core and APB domains
# Every crossing is a request or acknowledge through a two-flop synchronizer, or a word that is held
# until the synchronized request has been seen. One core period of the mode, without clock latency,
# keeps each held word settled before the first edge that can sample it behind the synchronizer's second
# stage. In shift the clocks run at 10 ns and only scan data moves, so the bound is that period.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
# The two clocks are asynchronous, so no hold relation between them exists and the synchronizers take any early change.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
