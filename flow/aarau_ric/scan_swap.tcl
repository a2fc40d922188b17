# Scan flop swap, after floorplan
# scan_replace fails on ASAP7, so each DFFHQN/DFFLQN is replaced here by the
# SDFH/SDFL of the same drive and Vt. Both have only QN, with the same
# polarity, so D and QN keep their nets. SI is left open for the stitch.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  utl::error FLW 921 "scan swap: port scan_en is missing"
}
set scan_en_net [$scan_en_term getNet]

set swaps {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> edge drive vt]} {
    lappend swaps [list $inst "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}

# A flop without a scan twin (asynchronous set or reset, DFFHQx4) would leave
# a hole in the chains, so stop here.
if {[llength $refused]} {
  utl::error FLW 922 "scan swap: no scan twin for [llength $refused] flops, first [lrange $refused 0 4]"
}
if {![llength $swaps]} {
  utl::error FLW 923 "scan swap: no flops found"
}

foreach swap $swaps {
  lassign $swap inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 924 "scan swap: master $scan_name not found"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
}

utl::info FLW 925 "scan swap: [llength $swaps] flops replaced by scan flops"
