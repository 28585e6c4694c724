# Synthesis of one level

# Read the words: top, output folder, SDC, then the sources
lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $out

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# Read the slow corner, LVT first so that flops and clock cells stay LVT;
# the RVT sequential view serves the clock gates that the wrappers name
read_liberty $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $libs/fakeram_256x128.lib

# Read wire estimates from the kit
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef]
flow_source $platform/setRC.tcl

# Read hardened blocks, which stay instances, and their views
set blocks [expr {[info exists env(SYNTH_BLOCKS)] ? $env(SYNTH_BLOCKS) : ""}]
set views [expr {[info exists env(SYNTH_BLOCK_VIEWS)] ? $env(SYNTH_BLOCK_VIEWS) : ""}]
foreach view $views {
  if {[string match *.lef $view]} {
    read_lef -library $view
  } else {
    read_liberty $view
  }
}

# Bar cells: the kit's congested sizes, scan flops (swapped in after the
# floorplan) and DFFHQx4, which has no scan twin. Clock gates stay free for
# the wrappers that instantiate them; nothing here infers gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}
# Give each constant output its own tie cell, which scan stitching removes
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the source under its own name and value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build queues and line buffers from flops; the largest holds 8 entries of
# about 580 bits
set_memory_limit 65536

# Keep each unit apart when SYNTH_UNITS is set, for a cell count by unit
# Logic is still optimized across the units' borders, so the totals stay
# close to those of the flat netlist that the layout takes.
if {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS)} {
  set_keep_hierarchy -all -across
}

# Read the design
foreach block $blocks {
  read_rtl -blackbox $block
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Keep instantiated clock gates, open ones too
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages
write_netlist $out/synth.v
write_reference $out/reference.v

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
