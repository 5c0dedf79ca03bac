source flow/settings.tcl

# cell libraries of one corner, every threshold
proc corner_libs {corner} {
  global platform
  set libs {}
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach vt {RVT LVT SLVT} {
      lappend libs [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
  }
  return $libs
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# The memories have a typical view only, which serves every corner under the derate of the SDC.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# clock tree
# The tree's trunks route on M5 to M7, whose 12 to 19 ohm/um lie far below the platform's estimate of 51 ohm/um for
# clock wires, so estimates of clock wire follow these layers.
set clock_layers M5-M7
set clock_wire_layers {M6 M5}
