# Cell libraries and wire models at the slow corner

set level $::env(LEVEL)
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_PLATFORM)
set lib_dir $platform_dir/lib/NLDM
set partition age_channel
set top douai_age

suppress_message STA 1212

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Memories, typical view only, and the placed partition's view
if {$level ne $partition} {
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram_256x128.lib
  if {[file exists $build_dir/$partition/$partition.lib]} {
    read_liberty $build_dir/$partition/$partition.lib
  }
}

proc read_technology {} {
  global platform_dir level partition build_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  if {$level ne $partition} {
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_lef $platform_dir/lef/fakeram_256x128.lef
  }
}

# Resizing stays off the cells that synthesis was kept from, except the scan flops
proc design_settings {} {
  global platform_dir
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* ICG*}
  source $platform_dir/setRC.tcl
}

# A constraint that names nothing, or an endpoint left without one, stops the flow
proc read_constraints {sdc} {
  global sdc_warnings
  set sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id msg} {
    global sdc_warnings
    lappend sdc_warnings "STA-$id $msg"
    ::sta::sta_warn_unchecked $id $msg
  }
  read_sdc $sdc
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {[llength $sdc_warnings] > 0} {
    utl::error FLW 20 "[llength $sdc_warnings] warnings while reading $sdc"
  }

  # Tied outputs of the strips, as the partition's placement found them
  global level partition build_dir
  set constants $build_dir/$partition/$partition.constants.tcl
  if {$level ne $partition && [file exists $constants]} {
    set partition_constants [dict create]
    source $constants
    foreach inst [get_cells -filter "ref_name == $partition" *] {
      dict for {pin value} $partition_constants {
        set_case_analysis $value [get_pins [get_full_name $inst]/$pin]
      }
    }
  }

  sta::redirect_string_begin
  check_setup -verbose
  set problems [string trim [sta::redirect_string_end]]
  if {$problems ne ""} {
    puts $problems
    utl::error FLW 21 "check_setup is not clean with $sdc"
  }
}
