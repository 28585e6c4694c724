# Layout session set-up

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

# Read one corner, the slow one unless CORNER names another (SS, TT, FF)
# Hardened blocks give a view for each corner, named after it.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set libs $platform/lib/NLDM
read_liberty $libs/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $libs/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty [string map [list @CORNER@ $corner] $lib]
}

source flow/checks.tcl

# Open the design: the netlist for the first stage, else the last database
proc open_design {} {
  global top build
  if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
  } else {
    read_verilog $::env(NETLIST)
    link_design $top
  }
  read_sdc $::env(FLOW_SDC)
  check_constraints
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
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
