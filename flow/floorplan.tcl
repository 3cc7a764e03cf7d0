# Floorplan

set design  $::env(DESIGN)
set out     $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Read libraries and netlist
source $::env(FLOW_DIR)/libraries.tcl
read_abstracts
read_timing_views slow
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set site_width  0.054
set row_height  0.270

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Measure cell and macro area
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}

# Count the scan flops' extra area, since the swap follows the floorplan
set scan_area [expr {$flops * 0.0729}]
puts "floorplan: $design cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, $flops flops (+[format %.0f $scan_area] um2 as scan flops)"

if {$design eq "opstage_slice"} {

  # Size the slice
  # The core holds the cells, the scan flops' growth and the macros at 62% utilization in
  # an outline twice as wide as tall, so height = sqrt(area / 0.62 / 2) in whole rows and
  # width = 2 x height (a row is 0.27 um and a site 0.054 um, so the width stays on sites).
  # The macro columns keep their widths, and the three logic columns share the rest in
  # the plan's proportion (west 50, centre 23, east 36).
  set utilization 0.62
  set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
  set height [snap [expr {sqrt($core_area / 2.0)}] $row_height]
  if {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
    set height [snap $::env(CORE_HEIGHT) $row_height]
  }
  set width [expr {2 * $height}]

  set bank_master   [[ord::get_db] findMaster fakeram7_128x64]
  set buffer_master [[ord::get_db] findMaster fakeram7_64x256]
  set bank_width    [expr {[$bank_master getWidth] / double($dbu)}]
  set bank_height   [expr {[$bank_master getHeight] / double($dbu)}]
  set buffer_width  [expr {[$buffer_master getWidth] / double($dbu)}]
  set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
  set pin_channel  7.0
  set gap          0.5
  set fixed [expr {3 * $bank_width + $buffer_width + $pin_channel + 3 * $gap}]
  set logic [expr {$width - $fixed}]
  set west   [expr {$logic * 50.0 / 109.0}]
  set centre [expr {$logic * 23.0 / 109.0}]
  set east   [expr {$logic * 36.0 / 109.0}]
  puts "floorplan: slice [format %.3f $width] x [format %.3f $height] um ([format %.1f [expr {100 * ($cell_area + $scan_area + $macro_area) / ($width * $height)}]]% utilization), logic columns [format %.1f $west] [format %.1f $centre] [format %.1f $east] um"

  # Check the columns against the macro rules
  # Rows beside a macro that are shorter than 14 um get no taps, so every logic column
  # keeps 16 um (14 um of rows and the 1 um halo on each side).
  if {$height < 2 * $buffer_height + 1.0 || $height < 4 * $bank_height + 1.0} {
    error "floorplan: a slice of [format %.2f $height] um is too short for its macro columns"
  }
  if {$west < 30 || $centre < 16 || $east < 20} {
    error "floorplan: logic columns too narrow for the macro plan"
  }

  initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t

  # Set the column edges
  set x_a      [expr {$west}]
  set x_b      [expr {$x_a + $bank_width + $centre}]
  set x_scale  [expr {$x_b + $bank_width + $pin_channel}]
  set x_buffer [expr {$x_scale + $bank_width + $gap}]

} else {

  # Size the top from the slice outline
  # Slices stand in one column between 16 um station strips, with 10 um channels,
  # a 30 um band on the north edge and one channel's width on the south edge, so
  # width = 16 + slice width + 16 and height = 30 + 8 x slice height + 8 x 10.
  set slice_master [[ord::get_db] findMaster opstage_slice]
  set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
  set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
  set strip   16.0
  set channel 10.0
  set band    30.0
  set width  [snap [expr {2 * $strip + $slice_width}] $site_width]
  set height [snap [expr {$band + 8 * $slice_height + 7 * $channel + $channel}] $row_height]
  set free   [expr {$width * $height - $macro_area}]
  puts "floorplan: top [format %.3f $width] x [format %.3f $height] um (height [format %.2f [expr {$height / $width}]] x width), slice [format %.3f $slice_width] x [format %.3f $slice_height] um"
  puts "floorplan: top cells fill [format %.1f [expr {100 * ($cell_area + $scan_area) / $free}]]% of the area outside the slices"

  initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
}

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Find macros by master and name
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern $name]} {
      lappend found [list $name $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc place_column {insts x y pitch orient} {
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set y [expr {$y + $pitch}]
  }
}

proc expect_count {what insts count} {
  if {[llength $insts] != $count} {
    error "floorplan: expected $count $what, found [llength $insts]"
  }
  puts "floorplan: $what: [join [lmap inst $insts {$inst getName}] {, }]"
}

if {$design eq "opstage_slice"} {

  # Place macros in their columns
  # Patterns follow the instance paths of the collars (macro index order within each list).
  set a_banks     [find_macros fakeram7_128x64 $::env(A_BANK_PATTERN)]
  set b_banks     [find_macros fakeram7_128x64 $::env(B_BANK_PATTERN)]
  set scale_banks [find_macros fakeram7_128x64 $::env(SCALE_BANK_PATTERN)]
  set buffers     [find_macros fakeram7_64x256 $::env(BUFFER_PATTERN)]
  expect_count "A banks" $a_banks 4
  expect_count "B banks" $b_banks 4
  expect_count "scale banks" $scale_banks 2
  expect_count "accumulator buffers" $buffers 2

  # Mirror A banks and accumulator buffers so that their pins face east
  # Stacked macros stand one row apart. Their lowest pins lie 0.048 um above their
  # bottom edge, and an abutting macro's obstruction counts as wide metal, which needs
  # 0.072 um of M4 spacing.
  set stack_gap $row_height
  place_column $a_banks $x_a 0.0 [expr {$bank_height + $stack_gap}] MY
  place_column $b_banks $x_b 0.0 [expr {$bank_height + $stack_gap}] R0
  set y_scale [snap [expr {($height - 2 * $bank_height - $stack_gap) / 2.0}] $row_height]
  place_column $scale_banks $x_scale $y_scale [expr {$bank_height + $stack_gap}] R0
  place_column $buffers $x_buffer 0.0 [expr {$buffer_height + $stack_gap}] MY

  # Block the back-to-back gap between scale banks and buffers
  set blockage [odb::dbBlockage_create $block \
    [expr {int(($x_scale + $bank_width) * $dbu)}] 0 \
    [expr {int($x_buffer * $dbu)}] [expr {int($height * $dbu)}]]

} else {

  # Place slices north to south
  set slices [find_macros opstage_slice .]
  expect_count "slices" $slices 8
  set slices [lsort -command {apply {{a b} {
    regexp {(\d+)\D*$} [$a getName] -> ia
    regexp {(\d+)\D*$} [$b getName] -> ib
    expr {$ia - $ib}
  }}} $slices]
  set y [expr {$height - $band - $slice_height}]
  foreach slice $slices {
    place_macro -macro_name [$slice getName] -location [list $strip $y] -orientation R0
    $slice setPlacementStatus FIRM
    set y [expr {$y - $slice_height - $channel}]
  }
}

# Insert taps
# Rows stop 1 um short of every macro. The tap cell also serves as end cap, so the
# 5 um rows of the scale banks' pin channel get a tap at each end.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# Build the power grid
# The grid comes before the pins, so that the pin placer keeps the north pins off the M5 straps.
source $::env(FLOW_DIR)/pdn.tcl

# Place pins by edge
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

if {$design eq "opstage_slice"} {
  set west_middle  {op_valid op_hold_a op_hold_b q_valid q_hold}
  set east_middle  {el_valid el_hold acc_valid acc_hold}
  set west_ports   [ports {op_* sc_* q_*}]
  set east_ports   [ports {el_* acc_*}]
  set north_ports  [ports {clk rst_n scan_* bist_*}]
  set hor_layers   {M4}
  set ver_layers   {M5}
} else {
  set west_middle  [ports {op_in_valid op_in_ready op_in_operand op_in_format op_in_scale*
    acc_out_valid acc_out_ready acc_out_last}]
  set east_middle  [ports {el_out_valid el_out_ready el_out_operand el_out_format el_out_last el_out_ref*
    acc_in_valid acc_in_ready acc_in_aref* acc_in_bref* acc_in_afree acc_in_bfree acc_in_release}]
  set west_ports   [ports {op_in_* acc_out_* clk}]
  set east_ports   [ports {el_out_* acc_in_*}]
  set north_ports  [ports {reg_* rst_n scan_*}]

  # Take the clock in at the middle of the west edge
  # From there the farthest slice clock pin lies 585 um away, against 862 um from the middle of
  # the north edge, and the tree reaches the top's registers and the slices sooner. The clock
  # joins the middle of the handshake pins, so that it keeps their pitch.
  set west_middle  [linsert $west_middle [expr {[llength $west_middle] / 2}] clk]
  set hor_layers   {M4 M6}
  set ver_layers   {M5 M7}
}

set all_ports [llength [ports *]]
set sorted [expr {[llength $west_ports] + [llength $east_ports] + [llength $north_ports]}]
if {$sorted != $all_ports} {
  error "floorplan: $all_ports ports, but $sorted fall to an edge"
}

# Put the pins that reach every slice at the middle of their edges
# These are the handshakes and, at the top, the other control bits and the scale word, which
# the scale broadcast takes north and south from there. Each then has half the height to cover.
set step [expr {8 * 0.048}]
foreach edge {west east} x [list 0 $width] {
  set names [set ${edge}_middle]
  set y [expr {$height / 2.0 - $step * [llength $names] / 2.0}]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer [lindex {M4 M6} [expr {$index % 2}]] -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
    incr index
  }
}

# Hold each slice's data bits level with that slice
# Bits [w*s+w-1:w*s] of a slice bus, w being its width over the slice count, belong to
# slice s, counted from the north.
set placed [concat $west_middle $east_middle]
if {$design eq "opstage"} {
  set slice_buses {
    left  {op_in_data acc_out_data acc_out_scale}
    right {el_out_data el_out_scale acc_in_data}
  }
  set bits {}
  foreach name [ports *] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus [list $bit $name]
    }
  }
  # Order each slice's pins as the slice's own pins, and spread them evenly over its height
  # Each bus bit stands level with the slice pin that it feeds or is fed from, so that its
  # station registers line up between the two and no bus runs north or south in the strips,
  # which overflowed where they did. The pitch is even, on M4 and M6 in turn: left to the
  # pin placer, one slice's 208 west pins were packed into 20 um.
  set slice_pin_names {
    op_in_data op_data acc_out_data q_data acc_out_scale q_scale
    el_out_data el_data el_out_scale el_scale acc_in_data acc_data
  }
  dict for {edge buses} $slice_buses {
    set slice_pins [dict create]
    foreach bus $buses {
      set bus_bits [lsort -integer -index 0 [dict get $bits $bus]]
      set per_slice [expr {[llength $bus_bits] / [llength $slices]}]
      set first 0
      foreach slice $slices {
        set box [$slice getBBox]
        set index 0
        foreach item [lrange $bus_bits $first [expr {$first + $per_slice - 1}]] {
          if {[dict exists $slice_pin_names $bus]} {
            set pin_box [[$slice findITerm "[dict get $slice_pin_names $bus]\[$index\]"] getBBox]
            set goal [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
          } else {
            set goal [expr {([$box yMin] + ($index + 0.5) * ([$box yMax] - [$box yMin]) / $per_slice) / $dbu}]
          }
          dict lappend slice_pins [$slice getName] [list $goal [lindex $item 1]]
          incr index
        }
        incr first $per_slice
      }
      puts "floorplan: $bus on the $edge edge, $per_slice bits beside each slice"
    }
    set x [expr {$edge eq "left" ? 0 : $width}]
    foreach slice $slices {
      set box [$slice getBBox]
      set names [lmap item [lsort -real -index 0 [dict get $slice_pins [$slice getName]]] { lindex $item 1 }]
      set pitch [expr {([$box yMax] - [$box yMin]) / double($dbu) / [llength $names]}]
      set y [expr {[$box yMin] / double($dbu) + $pitch / 2}]
      set index 0
      foreach name $names {
        place_pin -pin_name $name -layer [lindex {M4 M6} [expr {$index % 2}]] -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
        incr index
      }
      lappend placed {*}$names
    }
  }
}

# Spread scan pins along the north edge in chain order
# Chain i is stitched from the i-th stripe of flops counted from the west, so both of its
# pins stand above that stripe. Left free, the placer bunched a level's scan outputs
# within 5 um, and at the top their 416 nets then crowded the east station strip.
set chain_count $::env(SCAN_CHAINS)
set chain_pitch [expr {$width / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  set_io_pin_constraint -pin_names $names \
    -region top:[expr {$chain * $chain_pitch}]-[expr {($chain + 1) * $chain_pitch}]
  lappend placed {*}$names
}

# Put each pass-through scan pin above the slice pin that it serves
# Those nets then run straight north on M7, the one layer over the slices.
if {$design eq "opstage"} {
  set through {}
  foreach name [ports {scan_in* scan_out*}] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "opstage_slice"} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        dict lappend through [expr {int($x)}] $name
      }
    }
  }
  dict for {x names} $through {
    set_io_pin_constraint -pin_names $names -region top:[expr {$x - 2}]-[expr {$x + 3}]
    lappend placed {*}$names
  }
  puts "floorplan: [llength [concat {*}[dict values $through]]] scan pins above the slices' own"
}

set held [dict create]
foreach name $placed {
  dict set held $name 1
}
set north_middle [ports {clk scan_en scan_mode}]
if {$design eq "opstage"} {
  set north_middle [ports {scan_en scan_mode}]
}
set_io_pin_constraint -pin_names $north_middle -region top:[expr {$width / 2 - 3}]-[expr {$width / 2 + 3}]
foreach edge {top left right} names [list $north_ports $west_ports $east_ports] {
  set free [lmap name $names {if {[dict exists $held $name] || $name in $north_middle} continue; set name}]
  if {[llength $free] > 0} {
    set_io_pin_constraint -pin_names $free -region $edge:*
  }
}

# Make a slice's pins 0.5 um deep
# The top's wires then land on a pin's outer end, clear of the slice's own wire at the inner
# end, which the top's router sees only as an obstruction. With the shortest pins it left
# end-of-line violations at 78 of them.
if {$design eq "opstage_slice"} {
  set_pin_length -hor_length 0.5 -ver_length 0.5
}
place_pins -hor_layers $hor_layers -ver_layers $ver_layers -min_distance 2 -min_distance_in_tracks

# Swap flops for scan flops
set scan_step swap
source $::env(FLOW_DIR)/scan.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
report_design_area
