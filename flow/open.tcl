# Libraries, corners and the design for one stage

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set run_dir $::env(RUN_DIR)
set_thread_count $::env(THREADS)

# flavours in order: the first gives flops and clock buffers
set flavours {R L SL}
set flavour_names {R RVT L LVT SL SLVT}

proc kit_libraries {corner flavour} {
  global platform flavour_names
  set vt [dict get $flavour_names $flavour]
  set dir $platform/lib/NLDM
  set libs {}
  foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    lappend libs $dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}${suffix}
  }
  return $libs
}

# macros of each level: LEF, and Liberty by corner
set macro_lefs {}
set macro_libs {slow {} fast {} typical {}}
switch $level {
  port_engine {
    lappend macro_lefs $platform/lef/fakeregfile_128x64.lef
    foreach corner {slow fast typical} {
      dict lappend macro_libs $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    }
  }
  hasel_dsc {
    set partition_views $::env(PARTITION_VIEWS)
    lappend macro_lefs $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram_256x128.lef \
      $partition_views/port_engine.lef
    foreach corner {slow fast typical} {
      dict lappend macro_libs $corner $platform/lib/NLDM/fakeregfile_64x64.lib \
        $platform/lib/NLDM/fakeram_256x128.lib $partition_views/port_engine_$corner.lib
    }
  }
}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# slow and fast corners, one session times both unless a stage names one (typical serves the
# partition's view for the top's sign-off at TT)
# The kit's Liberty files repeat a few arcs and libraries, which is harmless.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
if {![info exists corners]} { set corners {slow fast} }
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  foreach flavour $flavours {
    foreach lib [kit_libraries $kit_corner $flavour] { read_liberty -corner $corner $lib }
  }
  foreach lib [dict get $macro_libs $corner] { read_liberty -corner $corner $lib }
}

# design
set design_in $::env(STAGE_IN)
if {[file extension $design_in] eq ".v"} {
  read_verilog $design_in
  link_design $level
} else {
  read_db $design_in
}

source $platform/setRC.tcl
