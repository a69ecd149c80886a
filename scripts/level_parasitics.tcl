# Netlist and parasitics of one level for flat timing: extracted from a routed
# database, else estimated from the placement

foreach name {CHECK_DB CHECK_LIBS CHECK_NETLIST CHECK_SPEF PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    puts "FAIL level_parasitics: $name is not set"
    exit 1
  }
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}

# Routed wires are extracted as sign-off extracts them, in OpenROAD
source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  source [file join [file dirname [info script]] .. flow common routed_wires.tcl]
  extracted_wires $::env(CHECK_SPEF) $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}
if { ![file exists $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0 } {
  puts "FAIL level_parasitics: no parasitics written to $::env(CHECK_SPEF)"
  exit 1
}

# Taps, fillers and decaps have no Liberty and no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
         || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)

set stage [expr { $routed ? "extracted" : "estimated" }]
set file [open $::env(CHECK_SPEF).stage w]
puts $file $stage
close $file
puts "level_parasitics: [$block getName] $stage from $::env(CHECK_DB)"
