# The top's pins that reach every slice

# Pin registers of the handshake and control pins, whose nets reach the station parts of all
# eight slices. Each stands beside its pin at the middle of an edge, and its net runs half the
# height of the top along the station strips and over the slices, within one cycle.
set ::broadcast_registers {op_taken op_operand op_format acc_taken acc_control\\?\[[0-9]\\?\] el_permit acc_permit}

# The output nets of these registers and of the buffers and inverters that repeat them
proc broadcast_nets {} {
  set block [ord::get_db_block]
  set pattern "^([join $::broadcast_registers |])\\\$"
  set todo {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend todo [$iterm getNet]
        }
      }
    }
  }
  set nets {}
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $nets [$net getName]]} {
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
  return [get_nets -quiet [dict keys $nets]]
}

# Run a repair with these nets held
# Hold repair put its delay buffers on their trunks, where they delay the far slices too: the
# routed top then held 40 to 75 ps of hold slack at the fast corner at the nearest parts, and
# missed setup at the farthest by up to 183 ps. Held, the nets keep their repeaters, and hold
# delay goes behind the gates that they feed, inside each part.
proc with_broadcast_held {script} {
  set nets [broadcast_nets]
  if {[llength $nets] > 0} {
    set_dont_touch $nets
  }
  uplevel 1 $script
  if {[llength $nets] > 0} {
    unset_dont_touch $nets
  }
}

# Take out the hold cells that setup repair put on the trunks
# Setup repair keeps hold where its moves speed up a trunk, with delay cells on the trunk
# itself, which slow the far slices as well: after the global-route repair the trunks held 96
# of them, and acc_in_bref[1] then missed setup at slice 0's part by 131 ps. Taken out, they
# leave the hold repair that follows, with the trunks held, to pad the near parts behind the
# gates that the trunks feed. Hold cells are the ones whose names begin with "hold".
proc drop_trunk_hold_cells {} {
  set block [ord::get_db_block]
  set names {}
  foreach net [broadcast_nets] {
    set driver [[$block findNet [get_full_name $net]] getFirstOutput]
    if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      lappend names [[$driver getInst] getName]
    }
  }
  puts "broadcast: [llength $names] hold cells taken off the trunks"
  if {[llength $names] > 0} {
    # remove_buffers with no names takes out every buffer, so it is called only with some
    remove_buffers {*}$names
  }
}

# Give each part that hangs straight on a trunk and misses hold a delay cell of its own
# Hold repair cannot pad a load on a held trunk net: with the setup repair's hold cells taken
# off, the registers of the parts nearest the pins that hang straight on a trunk missed hold by
# up to 66 ps. Each such load pin (one that is no buffer or inverter of the trunk) that misses
# the margin gets the smallest delay cell in front of it, on a net of its own that hold repair
# may then pad. Returns the number of cells put in.
proc pad_trunk_leaves {margin cell} {
  set count 0
  foreach net [broadcast_nets] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[regexp {^(BUF|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack >= $margin} {
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins [get_full_name $pin] -buffer_name hold_leaf
      incr count
    }
  }
  puts "broadcast: $count loads on the trunks padded with $cell"
  return $count
}
