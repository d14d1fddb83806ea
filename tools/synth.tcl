# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl LEVEL OUT_DIR

lassign $argv level out_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# slow corner, RVT first for the units, then LVT, SLVT and the SRAMs
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
  read_liberty $lib
}

# At a level above, the partitions and the sensor stay black boxes, timed by
# their own views.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach lib $::env(SYNTH_BOX_LIBS) {
    read_liberty $lib
  }
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}

# wires of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Cells barred: the platform's weak cells, and every flop without a scan twin
# (DFFHQx4, DFFLQx4, the set-reset flop) or a latch, since the layout swaps each
# register for its SDFH or SDFL twin after the floorplan. Scan and clock-gate
# cells stay out of mapping, and the wrappers' own clock gates are kept.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# SLVT may be at most 35% of the cells. At the default price of leakage
# about 44% came out SLVT, so the leakiest twin counts as 20% larger.
set_layout_estimate -figures {leak_price 0.2}

# Every register of the RTL stays, under its own name and polarity, so that the
# rtl check of sign-off and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level {*}$boxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# High effort met the decoder and cache partition's clock by the estimate,
# where the default missed it by 107 ps, for about 30 s more.
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$level.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
