# =============================================================================
# synth.tcl: synthesis of the macro to ASAP7 cells
# =============================================================================
# Run as: gatesyn tools/synth.tcl, with the settings below in the environment.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top        [setting SYNTH_TOP]
set sources    [setting SYNTH_SOURCES]
set sdc_file   [setting SYNTH_SDC]
set out_dir    [setting SYNTH_OUT_DIR]
set lib_dir    [setting SYNTH_LIB_DIR]
set macro_libs [setting SYNTH_MACRO_LIBS]
set threads    [setting SYNTH_THREADS 8]
set sdc_dir    [setting SYNTH_SDC_DIR .]
set parameters [setting SYNTH_PARAMETERS none]
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The SS view of the base flavour comes first, since the first file sets the
# time unit. The macros' views come last: they are in ns.
set flavours {LVT RVT SLVT}
foreach flavour $flavours {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# Every flop must have a scan twin of the same polarity (DFFHQN to SDFH,
# DFFLQN to SDFL), so the Q-output flops are barred. The set-reset flop stays
# usable because nothing else holds an asynchronous clear. Those registers
# (the synchronizers of the resets and of CORE_UP, the chain output valids
# and apb_pready) stay off the chains. Scan flops come in after the
# floorplan, and the weak xp cells crowd pins.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  ICGx*DC_ASAP7_75t_*
}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set_thread_count $threads
set_design_rules -same_polarity
set_reset_inputs [setting SYNTH_RESETS]
set_register_policy keep
set_keep_registers

set read_options [list -top $top]
if {$parameters ne "none"} {
  foreach parameter $parameters {
    lappend read_options -parameter $parameter
  }
}
read_rtl {*}$read_options {*}$sources
link_design $top
read_sdc -read_dir $sdc_dir $sdc_file

# -----------------------------------------------------------------------------
# Clock gating
# -----------------------------------------------------------------------------
# No gates are inferred. The RTL's unit gates stay one level below the root,
# and register enables keep their multiplexers. Inferred gates had sat two to
# seven levels deep and cost 25 ps of insertion delay and 8 ps of skew.
set clock_gate [setting SYNTH_CLOCK_GATE none]
if {$clock_gate ne "none"} {
  set_clock_gating -cells $clock_gate -min_bits 16
}

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_cell_usage
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
