# Synthesis of bodkin_dec

# Output folder, and an optional copy of the top in place of rtl/bodkin_dec.sv
set root [file normalize [file join [file dirname [info script]] ..]]
set out [file normalize [lindex $argv 0]]
set top_file [lindex $argv 1]
file mkdir $out

set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# Slow-corner libraries
# LVT comes first and gives the flops and clock gates. RVT gives the instantiated tie cell, and
# SLVT is there for the critical paths.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT RVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
set macros {fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
foreach macro $macros {
  lappend libraries $lib_dir/$macro.lib
}

# Bar cells that scan or layout can't take
# Every flop must have a mux-scan twin, so DFFHQx4, the set-reset flop and the latches go, and
# flops are LVT only. Scan flops appear only where scan insertion places them. The narrow xp and
# x1p cells are barred as in the platform, to ease routing.
set dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}
read_liberty -dont_use $dont_use {*}$libraries
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Sources, with the macro models as black boxes
set sources {}
foreach file [lsort [glob $root/rtl/*.sv]] {
  if {$top_file ne "" && [file tail $file] eq "bodkin_dec.sv"} {
    continue
  }
  lappend sources $file
}
if {$top_file ne ""} {
  lappend sources [file normalize $top_file]
}
lappend sources {*}[lsort [glob $root/rtl/macros/*.sv]]
set box_options {}
foreach macro $macros {
  lappend box_options -blackbox $macro
}
read_rtl -top bodkin_dec {*}$box_options {*}$sources

# Register and polarity rules for the equivalence proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints, the A stepping's unless SYNTH_SDC names another level's
set sdc $root/flow/sdc/bodkin_dec.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set sdc [file normalize $::env(SYNTH_SDC)]
}
read_sdc -read_dir /opt/signoff $sdc

# Keep the hook nets of the B stepping and the cells that drive them
set hook_nets [get_nets {u_elim.step_enable u_elim.unpivoted_syndrome_zero u_assemble.fallback_used u_regs.status_reserved_bit}]
set_dont_touch $hook_nets
set_dont_touch [get_cells u_regs.u_status_reserved_tie]

# Keep every instantiated clock gate, also one whose enable is constant
set_dont_touch [get_cells *.u_icg]

synthesize -stages $out/stages

report_results
write_netlist $out/bodkin_dec.v
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
