# Scan insertion

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

if {$scan_step eq "swap"} {

  # Swap every flop for its scan twin
  # SDFHx1 to x3 have the same QN output as DFFHQNx1 to x3, so data polarity is kept.
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
      puts "scan: not swapped: [$inst getName] ([$master getName])"
      incr left
    }
  }
  if {$left > 0} {
    error "scan: $left flops have no scan twin"
  }
  global_connect
  puts "scan: $swapped flops swapped for scan flops"

} else {

  # Trace a net back through buffers, inverters and clock gates
  proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        return [list none ""]
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
        set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
          return [list none ""]
        }
        continue
      }
      return [list inst $inst]
    }
    return [list none ""]
  }

  proc clock_root {inst} {
    lassign [source_of [[$inst findITerm CLK] getNet]] kind name
    if {$kind ne "port"} {
      error "scan: [$inst getName] has no clock from a port"
    }
    return $name
  }

  # Collect scan flops by clock
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend domains [clock_root $inst] $inst
  }

  # Mark flops that must not end a chain
  # A chain that ends on a synchronizer's first stage fails the crossing check. Those
  # flops are found by the first stage's register name in the synchronizer module.
  set risky {}
  dict for {clock insts} $domains {
    foreach inst $insts {
      if {[string match "*$::env(SYNC_FIRST_STAGE)*" [$inst getName]]} {
        dict set risky [$inst getName] 1
      }
    }
  }
  puts "scan: [dict size $risky] synchronizer first stages kept off chain ends"

  # Check the chain count against the unread scan inputs
  # Scan inputs that the netlist already reads pass through to a slice. Stitching one of
  # them would fork that slice's chain.
  set chain_count $::env(SCAN_CHAINS)
  set unread {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend unread $bit
    }
  }
  set unread [lsort -integer $unread]
  set expected {}
  for {set bit 0} {$bit < $chain_count} {incr bit} {
    lappend expected $bit
  }
  if {$unread ne $expected} {
    error "scan: $chain_count chains set, but the unread scan inputs are \[[join $unread ,]\]"
  }
  puts "scan: scan_in\[[expr {$chain_count - 1}]:0\] are this level's own chains"

  # Share chains between clocks
  # Chains of a level are numbered from its own first scan port. The core clock
  # takes what the register-port clock leaves.
  set max_length $::env(SCAN_MAX_LENGTH)
  set plan {}
  set used 0
  foreach clock [lsort [dict keys $domains]] {
    if {$clock eq $::env(SCAN_MAIN_CLOCK)} {
      continue
    }
    set chains [expr {int(ceil([llength [dict get $domains $clock]] / double($max_length)))}]
    dict set plan $clock $chains
    incr used $chains
  }
  dict set plan $::env(SCAN_MAIN_CLOCK) [expr {$chain_count - $used}]

  # Stitch by location
  # Each chain takes a vertical stripe of equal flop count, runs south along its
  # western half and back north along its eastern half, so both ends face the scan
  # pins on the north edge.
  set chain 0
  set longest 0
  foreach clock [dict keys $plan] {
    set chains [dict get $plan $clock]
    set insts [dict get $domains $clock]
    set total [llength $insts]
    if {$chains < 1 || $total > $chains * $max_length} {
      error "scan: $total flops on $clock do not fit $chains chains of $max_length"
    }
    set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[$inst getLocation]}]]
    for {set i 0} {$i < $chains} {incr i} {
      set first [expr {$i * $total / $chains}]
      set last  [expr {($i + 1) * $total / $chains - 1}]
      set stripe [lrange $by_x $first $last]
      set half [expr {[llength $stripe] / 2}]
      set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
      set up   [lsort -integer -index 2 [lrange $stripe $half end]]
      set order [lmap item [concat $down $up] {lindex $item 0}]

      # Move a safe flop to the end
      if {[dict exists $risky [[lindex $order end] getName]]} {
        for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
          if {![dict exists $risky [[lindex $order $k] getName]]} {
            set safe [lindex $order $k]
            set order [lreplace $order $k $k]
            lappend order $safe
            break
          }
        }
        if {[dict exists $risky [[lindex $order end] getName]]} {
          error "scan: chain $chain has no flop that may end it"
        }
      }

      set net [port_net "scan_in\[$chain\]"]
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
          [$inst findITerm QN] connect $net
        }
      }

      # Drive the scan output from the last flop in place of its tie
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      set old [$bterm getNet]
      if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
          foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
              odb::dbInst_destroy $tie
            }
          }
          if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
          }
        }
      }
      $bterm connect $net
      set longest [expr {max($longest, [llength $order])}]
      puts "scan: chain $chain on $clock, [llength $order] flops, ends at [[lindex $order end] getName]"
      incr chain
    }
  }
  puts "scan: $chain chains stitched, longest $longest flops"
}
