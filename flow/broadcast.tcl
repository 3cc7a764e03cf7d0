# The top's pins that reach every slice

# Handshake and control pins whose nets reach the station parts of all eight slices
# without a register. Their nets run half the height of the top from the middle of an edge,
# along the station strips and over the slices, within about 290 ps.
set ::broadcast_ports {op_in_valid op_in_ready op_in_operand op_in_format
  acc_out_valid acc_out_ready el_out_valid el_out_ready acc_in_valid acc_in_ready
  acc_in_aref* acc_in_bref* acc_in_afree acc_in_bfree acc_in_release}

# The nets of these pins and of the buffers and inverters that repeat them
proc broadcast_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set todo [lmap port [get_ports $::broadcast_ports] { $block findNet [get_full_name [get_nets -of_objects $port]] }]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return [get_nets [dict keys $nets]]
}

# Run a repair with these nets held
# Hold repair put its delay buffers on their trunks, where they delay the far slices too: the
# routed top then held 40 to 75 ps of hold slack at the fast corner at the nearest parts, and
# missed setup at the farthest by up to 183 ps. Held, the nets keep their repeaters, and hold
# delay goes behind the gates that they feed, inside each part.
proc with_broadcast_held {script} {
  set nets {}
  if {[llength [get_ports -quiet [lindex $::broadcast_ports 0]]] > 0} {
    set nets [broadcast_nets]
    set_dont_touch $nets
  }
  uplevel 1 $script
  if {[llength $nets] > 0} {
    unset_dont_touch $nets
  }
}
