# Top database read again from its DEF with the partition's final LEF
# abstract.tcl can only add the final obstructions to the master that the
# clock-tree views made (odb removes none of a master's boxes), so a route on
# the early views keeps both. Written as DEF and read back with the final LEF,
# the database holds that LEF's master alone.
set stage $::env(RIC_REFRESH_FILE)
set def_file $::env(RESULTS_DIR)/$stage.refresh.def
if {$::env(RIC_REFRESH_STEP) eq "write"} {
  read_db $::env(RESULTS_DIR)/$stage.odb
  write_def $def_file
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def_file

  # The DEF round trip leaves the cells' supply pins off their nets (run
  # aarau_ric_r8: 234,844 pins, fillers first), so they are tied again.
  set block [ord::get_db_block]
  set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
  set tied 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {![dict exists $supplies $type] || [$iterm getNet] ne "NULL"} continue
      $iterm connect [dict get $supplies $type]
      incr tied
    }
  }
  utl::info FLW 982 "refresh: $tied supply pins tied to VDD and VSS"
  set master [[ord::get_db] findMaster ric_antenna]
  utl::info FLW 981 "refresh: ric_antenna with [llength [$master getObstructions]] obstructions"
  write_db $::env(RESULTS_DIR)/$stage.odb
  file delete $def_file
}
