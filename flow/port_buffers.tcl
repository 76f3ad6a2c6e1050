# ----------------------------------------------------------------------------
# port_buffers.tcl : a buffer on each port that meets bare logic
# ----------------------------------------------------------------------------

# Every port that switches must meet a buffer first. This runs after hold
# repair, whose buffers and delay cells already stand on most input ports,
# because a buffer on every port cost the port paths 20 ps.
set port_master [[ord::get_db] findMaster $PORT_BUFFER]
set port_buffers 0
set port_buffer_names {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  set name [$port getName]
  if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || $name in $PORT_BUFFER_SKIP} {
    continue
  }
  # An input needs buffers on all its loads, an output a buffer driving it.
  set output [expr {[$port getIoType] eq "OUTPUT"}]
  set buffered 1
  set driven 0
  foreach iterm [$net getITerms] {
    set is_driver [expr {[$iterm getIoType] eq "OUTPUT"}]
    set driven [expr {$driven || $is_driver}]
    if {$is_driver == $output && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered || ($output && !$driven)} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_master port_buffer_$port_buffers]
  lappend port_buffer_names port_buffer_$port_buffers
  set new_net [odb::dbNet_create $block port_net_$port_buffers]
  # The port keeps its own net, which gives the netlist's port its name.
  # The cells move to the new one: loads behind an input, or the driver and
  # any inner loads before an output.
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $new_net
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  } else {
    [$buffer findITerm A] connect $new_net
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {min(max([$box xMin], 0), [[$block getCoreArea] xMax] - [$port_master getWidth])}] \
    [expr {min(max([$box yMin], 0), [[$block getCoreArea] yMax] - [$port_master getHeight])}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
connect_supplies
# Setup repair takes out buffers that it finds to cost time, these too.
if {$port_buffers} {
  set_dont_touch [get_cells $port_buffer_names]
}
puts "port buffers added: $port_buffers"
