# Library reading

# Read the technology, the cells and the blocks
proc read_abstracts {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
}

# Read the timing views of the named corners
# SRAM views (BLOCK_LIBS) serve every corner. A hardened block has a view for each corner
# (BLOCK_SLOW_LIBS, BLOCK_FAST_LIBS), so that the fast corner never sees slow delays.
proc read_timing_views {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set name [string toupper $corner]
    set libs [concat $::env(${name}_LIBS) $::env(BLOCK_LIBS)]
    if {[info exists ::env(BLOCK_${name}_LIBS)]} {
      lappend libs {*}$::env(BLOCK_${name}_LIBS)
    }
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}
