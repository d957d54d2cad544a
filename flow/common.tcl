# Flow session setup

set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
source $project_root/flow/settings.tcl

suppress_message STA 1212

# Pin the thread count
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
} else {
  set_thread_count 8
}

# Name the libraries of one corner
proc corner_libraries {corner} {
  global platform_dir
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    }
  }
  lappend files $platform_dir/lib/NLDM/fakeregfile_128x64.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  return $files
}

# Read the physical views
proc read_views {} {
  global platform_dir build_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  foreach block [split [env_or_empty BLOCKS]] {
    read_lef $build_dir/../$block/$block.lef
  }
}

# Read the timing views of one corner, the slow one unless named
proc read_timing_views {{corner SS}} {
  global build_dir
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  set view [dict get {SS slow TT typical FF fast} $corner]
  foreach block [split [env_or_empty BLOCKS]] {
    read_liberty $build_dir/../$block/${block}_$view.lib
  }
}

proc env_or_empty {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Keep the cells that the platform bars, and every flop and clock gate in LVT
proc set_flow_dont_use_platform {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
  set_dont_use {SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ASYNC*_ASAP7_75t_SL}
}

# Keep SLVT cells out too, until repair asks for them
proc set_flow_dont_use {} {
  set_flow_dont_use_platform
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# Route up to the level's top layer
proc set_level_layers {} {
  set top [setting top_layer]
  set_routing_layers -signal M2-$top -clock M4-$top
}

# Read the functional constraints
# Free the test controls from their case analysis, so that repair buffers the scan enable tree and
# times the shift paths, and give them half the shift cycle; sign-off holds them in each mode
proc read_constraints {} {
  global project_root level
  read_sdc $project_root/constraints/func/$level.sdc
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_input_delay -clock core_clk 0 [get_ports {scan_en scan_mode}]
  set_max_delay 5000 -from [get_ports {scan_en scan_mode}]
}

# Load a saved stage
proc load_stage {name} {
  global build_dir
  read_timing_views
  read_db $build_dir/$name.odb
  read_constraints
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_flow_dont_use
}

# Save a stage
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "saved $build_dir/$name.odb"
}

proc port_names {ports} {
  return [lmap port $ports {get_full_name $port}]
}
