# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "opstage_slice"} {

  # Build rails and straps up to M6
  # The M6 straps become the slice's supply pins, which the top joins from M7.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Join the macros' M4 supply bars from M5
  define_pdn_grid -name macros -macro -cells {fakeram7_.*} -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}

} else {

  # Build rails in the stations and straps from M5 to M9
  # M5 and M6 straps stop at the slices, whose own M6 pins are joined from M7.
  # M8 and M9 carry no signals, so their straps are as dense as the kit allows: 1.7 um wide
  # (under the 2 um maximum and the 1.805 um width that wants two cuts), 1.0 um apart (the
  # spacing of wide metal), a VDD/VSS pair every 5.4 um, eight pairs to a bump pitch. The
  # slices draw about 0.9 W, and with 1.6 um straps every 21.6 um the drop was 3.9% at the bumps.
  # The via pitches between M6 and M7 and between M8 and M9 are widened because the
  # default arrays break the kit's via spacing rules.
  define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 8.64 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 5.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The top's own M5 and M6 straps stop 0.5 um short of the slices. Run up to their edges, their
  # vias to M7 stood beside those of the slices' straps and broke the cut spacing.
  define_pdn_grid -name slices -macro -cells {opstage_slice} -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
}

pdngen

if {$design eq "opstage_slice"} {

  # Make every M6 strap a supply pin
  # pdngen pins only the straps' ends at the edge, and the top joins the straps from M7.
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    set pins 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
    puts "pdn: $net_name has $pins M6 strap pins"
  }
}

if {$design eq "opstage"} {

  # Give M8 and M9 the extraction rules' resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

  # Write bump sources for drop analysis
  # Bumps stand on a 43.2 um array, VDD and VSS alternating, each a 16 um pad on the
  # M9 straps under it.
  set bump_pitch 43.2
  foreach net {VDD VSS} phase {0.0 0.5} {
    set file [open $out/$net.vsrc w]
    for {set x [expr {$bump_pitch * (0.5 + $phase)}]} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
      for {set y [expr {$bump_pitch / 2}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
        puts $file "[format %.3f $x], [format %.3f $y], 16.0, 0.63"
      }
    }
    close $file
  }
}
