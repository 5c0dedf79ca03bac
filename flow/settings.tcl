set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set top charoite

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}
set macro_lefs [lmap macro $macro_masters { string cat $platform/lef/$macro.lef }]
set slow_libs {}
foreach group {INVBUF SIMPLE AO OA SEQ} {
  foreach vt {RVT LVT SLVT} {
    lappend slow_libs [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
set macro_libs [lmap macro $macro_masters { string cat $platform/lib/NLDM/$macro.lib }]
set func_sdc constraints/charoite.func.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* SDFL*}

# floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_margin 1.08
# compact outline of release 2.0, from scripts/compact_outline.py on the 21,400 um2 die bound (specification,
# Floorplan of release 2.0)
set core_sites 3277
set core_rows 434
set band_height 36.0
set macro_halo 1.0
set macro_pin_pitch 0.048
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set utilisation_window {58 68}
set matrix_channel 8.0
set slvt_share_limit 28

# Macros by master and by their order among instances of that master, with the lower-left corner in um from the die
# origin. Pins are on the macros' west edge, so MY turns them east. Places from the specification's Floorplan of
# release 2.0: store and table west, matrix groups either side of the merge core, all above the broadcast band.
set macro_table {
  fakeregfile_128x64 0   3.00  40.00 MY
  fakeregfile_128x64 1   3.00  80.00 MY
  fakeram7_256x32    0  23.44  56.00 MY
  fakeregfile_64x64  0  40.01  48.00 MY
  fakeregfile_64x64  1  40.01  78.00 MY
  fakeregfile_64x64  2  56.37  48.00 MY
  fakeregfile_64x64  3  56.37  78.00 MY
  fakeregfile_64x64  4 126.00  48.00 R0
  fakeregfile_64x64  5 126.00  78.00 R0
  fakeregfile_64x64  6 142.36  48.00 R0
  fakeregfile_64x64  7 142.36  78.00 R0
}

# pins, two tracks apart
set side_layers {M4 M6}
set end_layers {M5 M7}
set track_step 2
set band_pin_start 0.2
set candidate_pin_centre 76.8
set jet_pin_centre 164.4
# every port keeps the layer that it has in release 1.4.1's floorplan
set pin_reference signoff/release_1.4.1_floorplan.def

# broadcast stage columns at the west and east edges of the band
set band_column_width 24.0
set band_density 45
set column_density 45

# channels between memories, and the density of logic in them
set channel_width_limit 12.0
set channel_density 30

# power grid
set rail_width 0.018
set m9_width 0.96
set m9_spacing 1.2
set m9_pitch 4.32
set m9_offset 3.0
set stack_cut_columns 3
set m8_width 0.4
set m8_pitch 2.16
set macro_strap_width 0.504
set macro_strap_pitch 4.0
set macro_m8_width 1.2
set macro_m8_spacing 1.5
set macro_m8_pitch 5.4
set macro_m8_offset 2.0
set upper_cut_pitch 0.114

# scan
set scan_chains 8
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# placement
set signal_layers M2-M7
set place_density 0.82
set place_seed 1
set port_buffer BUFx2_ASAP7_75t_R

# global routing reserve
# M6 is the only horizontal layer over the memories, and carries no pin access, so it keeps a smaller reserve.
set route_reserve 0.25
set m6_route_reserve 0.10

# timing repair
set setup_margin 0
set hold_margin 10
