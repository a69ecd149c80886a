# gatesyn script for one level: gatesyn tools/synth.tcl LEVEL OUT SDC SOURCES..

lassign $argv level out sdc
set sources [lrange $argv 3 end]

set macros [dict create helm_slice {fakeram7_64x256} helm_cfg {fakeram_256x128 fakeram_256x64}]
set boxes [dict create helm_slice {} helm_cfg {helm_slice}]
set resets [dict create helm_slice {rst_n} helm_cfg {rst_n apb_rst_n}]
if {![dict exists $macros $level]} {
    error "synth.tcl: no level $level"
}
file mkdir $out

set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# Slow corner, RVT then LVT, macros and hardened blocks last
set kit $::env(FLOW_HOME)/platforms/asap7
set nldm $kit/lib/NLDM
set libs {}
foreach vt {RVT LVT} {
    lappend libs $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro [dict get $macros $level] {
    lappend libs $nldm/$macro.lib
}
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
    lappend libs {*}$::env(SYNTH_BLOCK_LIBS)
}
read_liberty $libs

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [list $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro [dict get $macros $level] {
    read_lef -library $kit/lef/$macro.lef
}
flow_source $kit/setRC.tcl

# Cells barred
# The layout swaps each rising-edge flop for the SDFH of its drive, and DFFHQx4 has no such twin.
# gatesyn maps no register to a scan flop (MAP-004), so SDF* stays barred here as well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN*}

# Design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [dict get $resets $level]

set box_options {}
foreach box [dict get $boxes $level] {
    lappend box_options -blackbox $box
}
read_rtl -top $level -include [file dirname [lindex $sources 0]] {*}$box_options {*}$sources
link_design $level

# Clock gates that the RTL places
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# The SDC would take a SIGNOFF_MODE left in the environment over its own func mode
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_netlist $out/$level.v
write_register_record $out/$level.registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -format end > $out/timing_ends.txt
report_checks -path_count 5 > $out/timing_paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/limits.txt
report_self_check > $out/self_check.txt

# Cells by class
proc cell_class {name} {
    foreach {pattern class} {
        fakeram* macro  helm_* block  ICG* clock_gate  SDF* flop  DFF* flop  DHL* latch  DLL* latch
        TIE* tie  BUF* buffer  HB* buffer  INV* inverter
    } {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return logic
}

set count [dict create]
set area [dict create]
set vts [dict create]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set class [cell_class $name]
    dict incr count $class
    if {![dict exists $area $class]} {
        dict set area $class 0.0
    }
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        dict set area $class [expr {[dict get $area $class] + $cell_area}]
    }
    if {[regexp {_ASAP7_75t_([RLS]+)$} $name -> vt]} {
        dict incr vts $vt
    }
}
set total_count 0
set total_area 0.0
foreach class [dict keys $count] {
    incr total_count [dict get $count $class]
    set total_area [expr {$total_area + [dict get $area $class]}]
}
set flops 0
if {[dict exists $count flop]} {
    set flops [dict get $count flop]
}

set summary [open $out/summary.txt w]
puts $summary [format "%-12s %8s %12s" class cells area_um2]
foreach class [lsort [dict keys $count]] {
    puts $summary [format "%-12s %8d %12.2f" $class [dict get $count $class] [dict get $area $class]]
}
puts $summary [format "%-12s %8d %12.2f" total $total_count $total_area]
puts $summary ""
foreach vt [lsort [dict keys $vts]] {
    puts $summary [format "Vt %-4s %8d cells" $vt [dict get $vts $vt]]
}
puts $summary ""
puts $summary "flops $flops"
puts $summary "worst setup slack [format %.1f [worst_slack -max]] ps, ideal clocks and fan-out wires"
puts $summary "total negative slack [format %.1f [total_negative_slack -max]] ps"
close $summary
