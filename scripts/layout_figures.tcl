# Layout figures of one level

set level   $::env(LEVEL)
set figures $::env(FIGURES)

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sum areas and count threshold voltages
# Fillers are left out, so that a filled row does not read as used. Taps count as used area.
set vt_count [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
set used_area  0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {$type ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    error "layout: $level cell [$inst getName] of master [$master getName] has no threshold voltage suffix"
  }
  dict incr vt_count ${vt}VT
  incr cells
}
if {$cells == 0} {
  error "layout: $level has no standard cells in $::env(DEF)"
}

# Write the figures
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set out [open $figures w]
puts $out "layout_${level}_def $::env(DEF)"
puts $out "layout_${level}_cells $cells"
puts $out "layout_${level}_macros $macros"
puts $out [format "layout_${level}_core_area_um2 %.1f" $core_area]
puts $out [format "layout_${level}_utilization_pct %.2f" [expr {100 * $used_area / $core_area}]]
puts $out [format "layout_${level}_utilization_outside_macros_pct %.2f" [expr {100 * ($used_area - $macro_area) / ($core_area - $macro_area)}]]
dict for {vt count} $vt_count {
  puts $out "layout_${level}_[string tolower $vt]_cells $count"
  puts $out [format "layout_${level}_[string tolower $vt]_share_pct %.2f" [expr {100.0 * $count / $cells}]]
}
close $out
puts "layout: $level figures written to $figures"
