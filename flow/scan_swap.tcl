# SCAN FLOPS

# Every flop becomes the scan flop of the same function and drive, with SCE on
# scan_en. SCD stays open until the chains are stitched by location after global
# placement. The cell is created anew because the masters' pins differ.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_kinds {dfxtp sdfxtp dfrtp sdfrtp dfrtn sdfrtn dfstp sdfstp dfrbp sdfrbp dfsbp sdfsbp
  dfxbp sdfxbp dfbbp sdfbbp dfbbn sdfbbn edfxtp sedfxtp edfxbp sedfxbp}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} $name -> kind drive]} {
    continue
  }
  if {![dict exists $scan_kinds $kind]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__[dict get $scan_kinds $kind]_$drive]
  if {$scan_master eq "NULL"} {
    set scan_master [$db findMaster sky130_fd_sc_hd__[dict get $scan_kinds $kind]_1]
  }

  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"
