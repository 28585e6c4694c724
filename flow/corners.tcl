# Two-corner layout session

set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(DESIGN_NAME)
set build $::env(BUILD_DIR)

# Read the technology and the cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Give the SRAM's only view a second library name for the fast corner
# The timer stops on a library name read twice, so the fast corner reads a
# run-time copy in the build folder.
proc corner_copy {lib name} {
  global build
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text "library (\\1_$name)" text]} {
    error "corners: no library name in $lib"
  }
  set copy $build/[file rootname [file tail $lib]]_$name.lib
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# Read the slow and fast corners
define_corners slow fast
set libs $platform/lib/NLDM
foreach {name corner} {slow SS fast FF} {
  read_liberty -corner $name $libs/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
  read_liberty -corner $name $libs/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $name $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $name $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $name $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $name $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    set lib [string map [list @CORNER@ $corner] $lib]
    if {$name eq "fast" && ![string match *@CORNER@* $::env(ADDITIONAL_LIBS)]} {
      set lib [corner_copy $lib $name]
    }
    read_liberty -corner $name $lib
  }
}

source flow/checks.tcl

# Open a routed database with its constraints and propagated clocks
# The port budgets then count from the tree's mean arrival.
proc open_routed {} {
  global platform
  set ::clock_tree_built 1
  read_db $::env(INPUT_DB)
  read_sdc $::env(FLOW_SDC)
  check_constraints
  source $platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Extract the routes and read them back at each corner
# The kit has one set of extraction rules, so both corners read the same file.
proc extract_corners {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Print setup and hold at each corner under a label
proc report_corners {label} {
  set setup [worst_slack -max -corner slow]
  set hold_slow [worst_slack -min -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  set tns [total_negative_slack -max -corner slow]
  puts [format "corners: %s setup slow %.1f ps (TNS %.1f ps), hold slow %.1f ps, hold fast %.1f ps" \
    $label $setup $tns $hold_slow $hold_fast]
  return [list $setup $hold_slow $hold_fast]
}

# Check and save a stage as database and DEF
proc save_stage {name} {
  global build
  check_supplies
  check_macros
  write_db $build/$name.odb
  write_def $build/$name.def
  puts "stage $name saved"
}
