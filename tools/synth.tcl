# Balingen-MMU synthesis with gatesyn

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set out $::env(SYNTH_OUT)

# Read the slow corner, every Vt, standard cells first for the ps unit
set cell_libs {}
foreach vt {R L SL} {
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} date {220122 211120 211120 211120} {
    lappend cell_libs $libs/asap7sc7p5t_${group}${vt}VT_SS_nldm_${date}.lib.gz
  }
  lappend cell_libs $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs

# Read the macros' Liberty last; a revision may name another bank macro
set bank_macro fakeram_256x64
if {[info exists ::env(SYNTH_BANK_MACRO)]} {
  set bank_macro $::env(SYNTH_BANK_MACRO)
}
read_liberty $libs/$bank_macro.lib $libs/fakeregfile_32x46.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/$bank_macro.lef $platform/lef/fakeregfile_32x46.lef

# Bar the platform's weak cells, scan flops and clock gates from mapping
# DFFHQx4 has no scan twin, so every register must map to DFFHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the source, so that sign-off's register pairing holds
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n mac_rst_n}

# Read the design
read_rtl -top balingen_mmu {*}$::env(SYNTH_SOURCES)
link_design

# Keep the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# Keep both tie cells of every revision bit, the unused one too
set_dont_touch [get_cells -hierarchical u_config.g_revision*]

# Constrain with the functional clocks
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_timing.txt
write_netlist $out/balingen_mmu.v
