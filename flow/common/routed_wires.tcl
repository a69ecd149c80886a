# Routed wires for the timer, extracted in OpenROAD as the sign-off extracts
# them. The layout tool's own extraction read hold at the slice's ldst_stage
# registers up to 8 ps better, mostly on their clock branch, so hold that met
# in the flow by 5 ps met by 0.3 ps at sign-off.

set ::extract_script [file normalize [file join [file dirname [info script]] extract.tcl]]

proc extracted_wires { spef rules } {
  set tech [ord::get_db_tech]

  # LEF files, found by the names of the technology and the libraries
  set candidates [glob -nocomplain [file join $::env(PLATFORM_DIR) lef *.lef]]
  foreach name {ADDITIONAL_LEFS LAYOUT_LIBS LAYOUT_SLOW_LIBS LAYOUT_FAST_LIBS} {
    if { [info exists ::env($name)] } {
      foreach file $::env($name) {
        lappend candidates {*}[glob -nocomplain [file join [file dirname $file] *.lef]]
      }
    }
  }
  set found [dict create]
  foreach file $candidates {
    dict set found [file rootname [file tail $file]] $file
  }
  set lefs {}
  foreach name [concat [$tech getName] [lmap lib [[ord::get_db] getLibs] { $lib getName }]] {
    if { ![dict exists $found $name] } {
      error "extracted_wires: no LEF file for $name"
    }
    if { [dict get $found $name] ni $lefs } {
      lappend lefs [dict get $found $name]
    }
  }

  # Cut resistances as the platform set them
  set cuts {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "CUT" && [$layer getResistance] > 0 } {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }

  set base [file rootname $spef]
  write_def $base.def
  file delete -force $spef
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $base.def
  set ::env(EXTRACT_CUTS) $cuts
  set ::env(EXTRACT_RULES) $rules
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_splash $::extract_script > $base.extract.log 2>@1
  if { ![file exists $spef] } {
    error "extracted_wires: no SPEF written, see $base.extract.log"
  }
  file delete $base.def
  read_spef $spef
}
