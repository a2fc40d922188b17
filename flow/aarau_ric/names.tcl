# Bus-bit names of the scan port buffers and their nets, on a routed database
# Databases placed before scan_stitch.tcl named them without brackets hold
# scan_in[N]_buffer, scan_in[N]_buffered, scan_out[N]_buffer and
# scan_out[N]_port, which the sign-off's power and IR runs could not find
# from the extracted SPEF (scan_out\[2\]_buffer). This renames them as the
# stitch now names them (scan_out_2_buffer) and writes the database
# RIC_NAMES_FILE (6_final by default) of the variant RIC_NAMES_FROM to the
# run's own variant; names and nothing else change.
set names_file [expr {[info exists ::env(RIC_NAMES_FILE)] ? $::env(RIC_NAMES_FILE) : "6_final"}]
read_db $::env(RESULTS_DIR)/../$::env(RIC_NAMES_FROM)/$names_file.odb
set block [ord::get_db_block]
set pattern {^(scan_(?:in|out))\[([0-9]+)\]_(buffer|buffered|port)$}
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName] -> port bit kind]} {
    $inst rename "${port}_${bit}_$kind"
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[regexp $pattern [$net getName] -> port bit kind]} {
    $net rename "${port}_${bit}_$kind"
    incr renamed
  }
}
utl::info FLW 980 "names: $renamed instances and nets renamed"
write_db $::env(RESULTS_DIR)/$names_file.odb
