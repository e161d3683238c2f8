# output buffers kept where buffer_ports puts them, at their pins, and at their size
# repair otherwise pulls them inland, even when told not to touch them, and the timing
# models then time the long nets on either side of the buffer up to 11 ps faster than
# the layout does
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}

# the outputs that a raw reset gates reach the DPU as combinational arcs, whose delay at the
# largest load the models keep closest to the layout's with a strong buffer
foreach output $reset_gated_outputs {
  foreach iterm [[[$block findBTerm $output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      replace_cell [get_cells [[$iterm getInst] getName]] $reset_output_buffer
    }
  }
}
detailed_placement
foreach name $port_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] output buffers kept at their pins"
