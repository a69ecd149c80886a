# helm_slice constraints for every mode, in ps and fF

# Mode, period and drivers
# SIGNOFF_MODE, where signoff sets it, wins over the mode that func.sdc or shift.sdc chose.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {![info exists sdc_mode]} {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "helm_slice.sdc: mode $sdc_mode is neither func nor shift"
}

set func_period 1058.2
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_period $::env(CORE_PERIOD_PS)
}
set core_period [expr {$sdc_mode eq "shift" ? 10000.0 : $func_period}]

if {[info exists ::env(PORT_DRIVERS)]} {
    set port_drivers $::env(PORT_DRIVERS)
}
if {![info exists port_drivers]} {
    set port_drivers 1
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# The clock gates' test enable is held low in functional mode and high while the chains shift.
set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Drivers and loads
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The top's budgets and its own delays, as shares of the period
set south_share 0.3539
set ldst_share 0.5014
set test_share 0.10
set buffer_share 0.07
set hop_share 0.55

# Port budgets at the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Issue and fill buses, reset
# The top's side of these is its register's clock to output (about 6%) and up to 900 um of M6 with a
# repeater in every channel (about 55%). The slice keeps 25% at a capture flop near the east edge, for
# uncertainty, the derates on its tree against the reference register at both corners, the input buffer,
# the wire from the pin, setup, and the hold buffers that the zero minimum needs at the fast corner, which
# cost twice as much at the slow one. The rest stays with the top, for B0 and for the routed wire.
set capture_share 0.25
set feed [get_ports {rst_n issue_* fill_*}]
set_input_delay {*}$outside -max [expr {(1.0 - $capture_share) * $core_period}] $feed
# fill_valid ends at the fill clock gate, which the tree reaches ahead of the registers, so its budget is
# shorter, down to the 66% that the top's budget for these ports allows.
set gate_share 0.09
set_input_delay {*}$outside -max [expr {(1.0 - $capture_share - $gate_share) * $core_period}] [get_ports fill_valid]
set_input_delay {*}$outside -min 0 $feed

# Configuration words
set words [get_ports {cfg_word cfg_valid}]
set_output_delay {*}$outside -max [expr {($south_share + $buffer_share) * $core_period}] $words
set_output_delay {*}$outside -min 0 $words

# Load/store pass-through
set_input_delay {*}$outside -max [expr {($ldst_share + $buffer_share) * $core_period}] [get_ports ldst_in]
set_input_delay {*}$outside -min 0 [get_ports ldst_in]
set_output_delay {*}$outside -max [expr {($ldst_share + $buffer_share) * $core_period}] [get_ports ldst_out]
set_output_delay {*}$outside -min 0 [get_ports ldst_out]

# Scan
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max [expr {($test_share + $buffer_share + $hop_share) * $core_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {($test_share + $buffer_share + $hop_share) * $core_period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
