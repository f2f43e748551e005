# ---------------------------------------------------------------------------
# scan.tcl : swap every flop for its scan twin
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "The design has no scan_en net."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)_(\d+)$} $master_name -> base drive]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s${base}_$drive]
  if {$twin eq "NULL"} {
    set twin [$db findMaster sky130_fd_sc_hd__s${base}_1]
  }
  if {$twin eq "NULL"} {
    utl::error FLW 912 "No scan twin for $master_name."
  }

  # swapMaster needs equal pin lists, so a new instance takes the old
  # one's nets pin by pin, then its name.
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name

  # The scan data input stays open until the chains are stitched by
  # location after global placement.
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

utl::info FLW 913 "Swapped $swapped flops for scan flops."

# The timer drops exceptions on the instances that were replaced, so the
# constraints are read again onto the scan flops of the same names.
read_sdc $::env(FLOW_SDC)
