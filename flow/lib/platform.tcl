# ASAP7 views for every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_flavors {L R SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_256x32.lef]

# Liberty by corner
set vt_names {L LVT R RVT SL SLVT}
foreach corner {SS TT FF} {
  set liberty($corner) {}
  foreach vt $vt_flavors {
    set name [dict get $vt_names $vt]
    lappend liberty($corner) \
      $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz
  }
  # The memories ship a typical view only, so every corner reads it.
  lappend liberty($corner) $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib
}

set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASR* DHL* DLL* SDF* ICG*}

proc read_platform_lefs {{extra_lefs {}}} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $lef
  }
}

proc read_platform_libs {corners {extra_libs {}}} {
  global liberty
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set libs $liberty($corner)
    if {[dict exists $extra_libs $corner]} {
      lappend libs {*}[dict get $extra_libs $corner]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The kit leaves M8 and M9 without resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}
