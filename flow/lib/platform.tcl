# ASAP7 platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lef_dir $platform_dir/lef
set platform_lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_L
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# SRAMs behind the RTL's wrappers, with the power that the drop analysis takes for each
set sram_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
set sram_power_mw {fakeregfile_64x64 2.0 fakeregfile_128x64 2.5 fakeram_256x64 3.0}

# Liberty files of one corner (SS or FF) for the flavours in use, and the sequential cells of the gate flavour
proc platform_libs {corner flavours {gate_flavour ""}} {
  global platform_lib_dir
  set files {}
  if {$gate_flavour ne ""} {
    lappend files $platform_lib_dir/asap7sc7p5t_SEQ_${gate_flavour}VT_${corner}_nldm_220123.lib
  }
  foreach flavour $flavours {
    set vt ${flavour}VT
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files $platform_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $platform_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Read LEF of the kit, the SRAMs and any hardened block
proc read_platform {flavours macros {block_lefs {}}} {
  global platform_lef_dir gate_flavour
  read_lef $platform_lef_dir/asap7_tech_1x_201209.lef
  foreach flavour [concat $flavours $gate_flavour] {
    read_lef $platform_lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_lef_dir/$macro.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# Load both corners; the SRAM views are typical only and stand in at each corner
proc read_corners {flavours macros {block_libs {}}} {
  global platform_lib_dir gate_flavour
  define_corners slow fast
  foreach corner {slow fast} kit_corner {SS FF} {
    foreach lib [platform_libs $kit_corner $flavours $gate_flavour] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform_lib_dir/$macro.lib
    }
    if {[dict exists $block_libs $corner]} {
      foreach lib [dict get $block_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Bar the kit's small cells, flops without a scan twin and every RVT cell
proc set_platform_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* *_ASAP7_75t_R}]
}

# Set layer and wire parasitics
proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Estimate clock wires on M5 in place of the platform's 51 ohm/um average.
  set_wire_rc -clock -layer M5
}

# Tie every supply pin to its net
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}
