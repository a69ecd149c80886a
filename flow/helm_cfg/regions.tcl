# Regions of the top's own logic, around the SRAMs as placed: the loop
# controller at the south by array_exit, the loader in the east channel and
# beside its fill buffers, the APB side and the core registers at the north.
# A group holds a module's registers and the logic that feeds only them.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Where the slices end, and the SRAMs of the region
set slice_edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$master getName] eq "helm_slice" } {
    lappend slice_edges [list [$box xMin] [$box xMax]]
  } elseif { [string match *u_table* [$inst getName]] } {
    set table $box
  } elseif { [string match *u_fifo* [$inst getName]] } {
    lappend fill_boxes $box
  }
}
set slice_edges [lsort -integer -index 0 $slice_edges]
set channel [expr { [lindex $slice_edges 1 0] - [lindex $slice_edges 0 1] }]
set west [expr { [lindex $slice_edges end 1] + $channel }]
set fill_x0 [tcl::mathfunc::min {*}[lmap box $fill_boxes { $box xMin }]]
set fill_x1 [tcl::mathfunc::max {*}[lmap box $fill_boxes { $box xMax }]]
set fill_y0 [tcl::mathfunc::min {*}[lmap box $fill_boxes { $box yMin }]]
set fill_y1 [tcl::mathfunc::max {*}[lmap box $fill_boxes { $box yMax }]]
set east [$core xMax]
set south [$core yMin]
set north [$core yMax]

# Boxes by module, in database units
set plan [dict create \
  loop   [list [list $west $south $fill_x0 [$table yMin]]] \
  loader [list [list $fill_x0 $south $east $fill_y0] \
               [list $fill_x1 $fill_y0 $east $fill_y1] \
               [list [$table xMax] [$table yMin] $fill_x0 $fill_y1]] \
  apb    [list [list $west $fill_y1 $east $north]]]
set members [dict create loop {u_loop} loader {u_loader} apb {u_apb u_regs}]

# Registers by module
proc region_sequential { inst } {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

set owner [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![region_sequential $inst] } {
    continue
  }
  dict for {region modules} $members {
    foreach module $modules {
      if { [string match "${module}.*" [$inst getName]] } {
        dict set owner [$inst getName] $region
      }
    }
  }
}

# Fan-in logic of each group's registers, up to other registers, ports and
# macros; a cell that feeds more than one group stays free
set shared [dict create]
set front [dict keys $owner]
while { [llength $front] > 0 } {
  set next {}
  foreach name $front {
    if { ![dict exists $owner $name] } {
      continue
    }
    set inst [$block findInst $name]
    set region [dict get $owner $name]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if { [[$source getMaster] isBlock] || [region_sequential $source] ||
             [dict exists $shared $source_name] } {
          continue
        }
        if { ![dict exists $owner $source_name] } {
          dict set owner $source_name $region
          lappend next $source_name
        } elseif { [dict get $owner $source_name] ne $region } {
          dict unset owner $source_name
          dict set shared $source_name 1
        }
      }
    }
  }
  set front $next
}

# Regions and groups
dict for {region boxes} $plan {
  set db_region [odb::dbRegion_create $block $region]
  $db_region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $db_region {*}$box
  }
  set group [odb::dbGroup_create $db_region $region]
  set count 0
  dict for {name member_region} $owner {
    if { $member_region eq $region } {
      $group addInst [$block findInst $name]
      incr count
    }
  }
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr { $area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu }]
  }
  utl::info FLW 570 [format "Region %s: %d cells in %.0f um2." $region $count $area]
}
utl::info FLW 571 "[dict size $shared] cells feed more than one region and stay free."
