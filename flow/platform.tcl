set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set library_dir $build_dir/platform

set technology_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# standard cells by threshold voltage
set vt_tags {RVT R LVT L SLVT SL}
proc cell_lef {vt} {
  return $::platform_dir/lef/asap7sc7p5t_28_[dict get $::vt_tags $vt]_1x_220121a.lef
}

# run-time copies of the kit's Liberty, unpacked, one corner at a time
proc cell_liberty {corner vt} {
  set found {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend found {*}[glob $::library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
  }
  return $found
}

# memories, each with a run-time Liberty copy without power groups
set macro_masters {fakeram_256x128 fakeregfile_64x64}
proc macro_lef {name} {
  return $::platform_dir/lef/$name.lef
}
proc macro_liberty {name} {
  return $::library_dir/$name.lib
}

set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer {BUFx2_ASAP7_75t_R A Y}
set tap_master TAPCELL_ASAP7_75t_R

# DFFHQx4 has no scan twin, and the kit keeps the smallest cells and its own scan and gate cells out
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Once the flops are swapped, repair may size a scan flop up: a flop in a
# memory channel drives wires over the memories, where no buffer stands.
set scan_flop_sizes {SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R}

# delay cells for hold repair
set hold_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

# plain flop to scan flop of the same drive
set scan_twin {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
