# CI checks on the globally placed design, for one mode
set out $::env(BUILD)
set mode $::env(MODE)
read_db $out/global_place.odb
source flow/libraries.tcl
source flow/settings.tcl
set failures {}

# Constraints that match nothing
tee -variable sdc_log "read_sdc constraints/$mode.sdc"
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR} $line]} { lappend failures "sdc: $line" }
}

# Unconstrained endpoints and other gaps in the constraints
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
foreach line [split $setup_log \n] {
  set text [string trim $line]
  if {$text eq "" || [string match "Warning: There*" $text]} continue
  lappend failures "check_setup: $text"
}

# Macros inside the core, on the grid, upright or mirrored, and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro: $name is not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { lappend failures "macro: $name is [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro: $name is off the manufacturing grid" }
  foreach other $macros {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend failures "macro: $name overlaps $other_name"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macros]} { lappend failures "macro: no SRAM in the design" }

# Every supply pin on VDD or VSS, and both grids in one piece
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend failures "supply: [$inst getName]/[[$term getMTerm] getName] is not on $want"
    }
  }
}
# Cells are not yet on their rows after global placement, so the grid is
# checked with the fixed instances (SRAMs, taps) only
foreach net {VDD VSS} {
  tee -quiet -variable grid_log "check_power_grid -net $net -floorplanning"
  foreach line [split $grid_log \n] {
    if {[regexp {WARNING|ERROR} $line]} { lappend failures "supply: $line" }
  }
}

puts "ci_check $mode: [llength $failures] failures"
set kinds {}
foreach failure $failures { dict incr kinds [lindex [split $failure :] 0] }
dict for {kind count} $kinds { puts "  $kind: $count" }
foreach failure [lrange $failures 0 29] { puts "  $failure" }
if {[llength $failures]} { exit 1 }
