# Scan swap: every flop but the synchronizers' becomes an SDFH of the same drive and Vt

set block [ord::get_db_block]

# Synchronizer stages stay plain, so that no chain starts or ends on a crossing
set synchronizer_patterns {*sync?stage[12]* *reset*stage[12]_n*}

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" || [$scan_enable getNet] == "NULL" } {
  utl::error FLW 520 "No scan_en port with a net."
}
set scan_enable_net [$scan_enable getNet]

proc find_master_or_fail { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 521 "No cell $name in the libraries."
  }
  return $master
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFFHQN|DFFHQ|DFFLQN|DFFLQ|DFFASRHQN|SDFH|SDFL)(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name \
         -> kind drive vt] } {
    continue
  }
  set name [$inst getName]
  if { $kind eq "SDFH" } {
    continue
  }
  set synchronizer 0
  foreach pattern $synchronizer_patterns {
    if { [string match $pattern $name] } {
      set synchronizer 1
    }
  }
  if { $synchronizer } {
    lappend kept $name
    continue
  }
  if { $kind ne "DFFHQN" && $kind ne "DFFHQ" } {
    utl::error FLW 522 "Flop $name ($master_name) has no rising-edge scan twin."
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  if { $kind eq "DFFHQN" } {
    set out_net [[$inst findITerm QN] getNet]
  } else {
    set out_net [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [find_master_or_fail SDFH${drive}_ASAP7_75t_$vt] $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SE] connect $scan_enable_net

  # A Q flop keeps its function through an inverter behind QN
  if { $kind eq "DFFHQN" } {
    if { $out_net != "NULL" } {
      [$scan_inst findITerm QN] connect $out_net
    }
  } else {
    set qn_net [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [find_master_or_fail INVx2_ASAP7_75t_$vt] "${name}_qn_inv"]
    [$inverter findITerm A] connect $qn_net
    if { $out_net != "NULL" } {
      [$inverter findITerm Y] connect $out_net
    }
    incr inverted
  }
  incr swapped
}

utl::info FLW 523 "Scan swap: $swapped flops, $inverted of them behind an inverter, [llength $kept] synchronizer flops kept."
foreach name $kept {
  utl::info FLW 524 "  kept $name"
}
