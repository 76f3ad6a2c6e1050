# ----------------------------------------------------------------------------
# spares.tcl : tied spare gates beside the ECO site
# ----------------------------------------------------------------------------

set anchors {}
foreach inst [$block getInsts] {
  if {[string first $SPARE_NEAR [$inst getName]] == 0} {
    lappend anchors $inst
  }
}
if {![llength $anchors]} {
  error "no instance of $SPARE_NEAR to put the spare cells beside"
}
set sum_x 0
set sum_y 0
foreach inst $anchors {
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + [$box xMin]}]
  set sum_y [expr {$sum_y + [$box yMin]}]
}
set spare_x [expr {$sum_x / [llength $anchors]}]
set spare_y [expr {$sum_y / [llength $anchors]}]

# Every spare input sits on one tie-low net, so an ECO only moves pins.
set db [ord::get_db]
set tie [odb::dbInst_create $block [$db findMaster $SPARE_TIE] spare_tie]
$tie setLocation $spare_x $spare_y
$tie setPlacementStatus PLACED
set tie_net [odb::dbNet_create $block spare_tie_low]
foreach iterm [$tie getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    $iterm connect $tie_net
  }
}

set spares [list spare_tie]
set step [expr {round(0.6 * $dbu)}]
set index 0
foreach {cell count} $SPARE_CELLS {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  for {set copy 0} {$copy < $count} {incr copy} {
    set inst [odb::dbInst_create $block $master spare_${cell}_$copy]
    $inst setLocation [expr {$spare_x + ($index % 6) * $step}] [expr {$spare_y + ($index / 6) * $step}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} {
        $iterm connect $tie_net
      }
    }
    lappend spares spare_${cell}_$copy
    incr index
  }
}
connect_supplies
set_dont_touch [get_cells $spares]
puts "spare cells: $index beside [llength $anchors] cells of $SPARE_NEAR"
