# Input port buffers

# Put a buffer at the pin of every data input that reaches anything but a
# buffer or an inverter. Hold repair needs a cell between the port and its
# register, and every digital port must have a buffer. The clock inputs go
# straight to their root muxes, which the clock stage places under them.
set port_block [ord::get_db_block]
set port_dbu [$port_block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {core_clk mgmt_clk scan_clk}} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $port_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $port_dbu}]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_buffer_[incr port_buffers]
}
puts "port buffers: $port_buffers inputs buffered at their pins"
