# Share of SLVT cells among the logic cells of a level

foreach name {CHECK_DB CHECK_LIMIT_PCT CHECK_REPORT} {
  if { ![info exists ::env($name)] } {
    puts "FAIL slvt_share: $name is not set"
    exit 1
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Macros, taps, fillers and decaps carry no logic and are not counted
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
       || [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}
set unknown [lsort -unique $unknown]
if { [llength $unknown] > 0 } {
  puts "FAIL slvt_share: cells of no known Vt: [lrange $unknown 0 9]"
  exit 1
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if { $total == 0 } {
  puts "FAIL slvt_share: no logic cell in $::env(CHECK_DB)"
  exit 1
}
set share [expr { 100.0 * [dict get $counts SL] / $total }]
set line [format "%s  %d cells: RVT %d, LVT %d, SLVT %d, SLVT share %.2f %% (limit %s %%)" [$block getName] $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $::env(CHECK_LIMIT_PCT)]
set report [open $::env(CHECK_REPORT) w]
puts $report "database $::env(CHECK_DB)"
puts $report $line
close $report
puts $line
if { $share > $::env(CHECK_LIMIT_PCT) } {
  puts "FAIL slvt_share: [$block getName] above the limit"
  exit 1
}
puts "PASS slvt_share: [$block getName]"
