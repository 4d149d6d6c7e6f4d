# =============================================================================
# write_handoff_sdc.tcl: self-contained mode SDC for the hand-off
# =============================================================================

proc fail {message} {
  puts "handoff_sdc: FAIL: $message"
  exit 1
}

foreach name {HANDOFF_SDC_LIB_VARIABLES HANDOFF_SDC_DESIGN ROUTED_SPEF HANDOFF_SDC_READ} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# =============================================================================
# Design
# =============================================================================

# The router reads the final DEF. A plain STA session reads the netlist,
# as a top-level team will.
set design $::env(HANDOFF_SDC_DESIGN)
set libraries {}
if {[catch {
  foreach variable $::env(HANDOFF_SDC_LIB_VARIABLES) {
    foreach lib $::env($variable) {
      read_liberty $lib
      lappend libraries [file tail $lib]
    }
  }
  if {[string match *.def $design]} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_def $design
  } else {
    read_verilog $design
    link_design $::env(DESIGN_NAME)
  }
  read_spef $::env(ROUTED_SPEF)
} message]} {
  fail $message
}

# Only the project's own SDC needs the tree flag, which its helper reads
# before it resolves a reference pin. A written SDC must time the same
# without it.
if {[setting HANDOFF_SDC_TREE_BUILT] eq "1"} {
  set ::clock_tree_built 1
}

# Markers around the read, so that make can find every message it gave.
puts "handoff_sdc: read_sdc $::env(HANDOFF_SDC_READ)"
if {[catch {read_sdc $::env(HANDOFF_SDC_READ)} message]} {
  fail "read_sdc: $message"
}
puts "handoff_sdc: read_sdc done"

# =============================================================================
# Written SDC
# =============================================================================

set output [setting HANDOFF_SDC_OUT]
if {$output ne ""} {
  set body $output.body
  write_sdc -no_timestamp -digits 6 $body

  # The writer's own comment lines, which give the tool and its libraries,
  # are replaced by the header below.
  set handle [open $body]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  while {[llength $lines] && [string match "#*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }

  # constraint kinds of the source and of the written file
  set handle [open $::env(HANDOFF_SDC_READ)]
  set source_kinds {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*((?:set|create)_\w+)} $line -> command]} {
      dict incr source_kinds $command
    }
  }
  close $handle
  set written_kinds {}
  foreach line $lines {
    if {[regexp {^((?:set|create)_\w+)} $line -> command]} {
      dict incr written_kinds $command
    }
  }
  puts [format "handoff_sdc: %-24s %6s %8s" command source written]
  set missing {}
  foreach command [lsort [dict keys [dict merge $source_kinds $written_kinds]]] {
    set before [expr {[dict exists $source_kinds $command] ? [dict get $source_kinds $command] : 0}]
    set after [expr {[dict exists $written_kinds $command] ? [dict get $written_kinds $command] : 0}]
    puts [format "handoff_sdc: %-24s %6d %8d" $command $before $after]
    if {$before && !$after} {
      lappend missing $command
    }
  }
  if {[llength $missing]} {
    fail "the written SDC has no [join $missing {, }]"
  }

  # Every port budget must count from a register, as at_mean_arrival gives.
  set referenced 0
  set unreferenced {}
  set reference_pins {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> direction port]} continue
    if {[regexp {\-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      incr referenced
      dict set reference_pins $clock $pin 1
    } else {
      lappend unreferenced $port
    }
  }
  set unreferenced [lsort -unique $unreferenced]
  puts "handoff_sdc: $referenced port delays with a reference pin, without one:\
        [expr {[llength $unreferenced] ? $unreferenced : "none"}]"
  if {!$referenced} {
    fail "no port delay has a reference pin"
  }

  set sram_derates [llength [lsearch -all $lines "set_timing_derate *fakeram_256x128*"]]
  if {$sram_derates != 2} {
    fail "$sram_derates SRAM derates written, not an early and a late one"
  }

  # header
  set header [list \
    "# =============================================================================" \
    "# [file tail $output]: $::env(HANDOFF_SDC_MODE) mode of $::env(DESIGN_NAME), generated" \
    "# =============================================================================" \
    "# Written by scripts/write_handoff_sdc.tcl (write_sdc of a timing session) at" \
    "# commit [setting HANDOFF_SDC_COMMIT]. Do not edit: make handoff_sdc writes it again." \
    "#" \
    "# Source constraints  [setting HANDOFF_SDC_SOURCE_NAME]" \
    "# Layout              [file tail $design] [setting HANDOFF_SDC_DESIGN_DIGEST]" \
    "#                     [file tail $::env(ROUTED_SPEF)] [setting HANDOFF_SDC_SPEF_DIGEST]" \
    "# Libraries           $::env(HANDOFF_SDC_LIB_VARIABLES) (times in ps, loads in fF)" \
    "#" \
    "# The source counts port budgets from the register clock pin nearest the" \
    "# mean clock arrival. Those pins were resolved in this session and stand" \
    "# below as -reference_pin, so the file needs no helper:" \
    "#"]
  dict for {clock pins} $reference_pins {
    foreach pin [dict keys $pins] {
      lappend header [format "#   %-6s %s" $clock $pin]
    }
  }
  lappend header ""
  set handle [open $output w]
  puts $handle [join [concat $header $lines] "\n"]
  close $handle
  file delete $body

  set handle [open $output]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*source\M|/opt/signoff} $text]} {
    fail "$output sources a file"
  }
  puts "handoff_sdc: wrote $output, [llength $lines] lines"
}

# =============================================================================
# Figures inside the macro
# =============================================================================

# Worst slack between every pair of clocks and through the SRAMs, with the
# uncertainty kept, since the port tables leave it out. The exceptions
# between the clocks show here only.
proc worst_slack {arguments} {
  set worst ""
  foreach end [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set figures [setting HANDOFF_SDC_FIGURES]
if {$figures ne ""} {
  set table [open $figures w]
  puts $table "kind,port,edge,clock,value_ps"
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set srams [get_cells -hierarchical * -filter "ref_name == fakeram_256x128"]
  if {![llength $srams]} {
    fail "no SRAM found"
  }

  # clock pairs and SRAM outputs, by capturing clock and edge
  foreach capture $clocks {
    foreach side {max min} {
      foreach edge {rise fall} {
        set to [list -${edge}_to [get_clocks $capture] -path_delay $side]
        foreach launch $clocks {
          set slack [worst_slack [concat [list -from [get_clocks $launch]] $to]]
          if {$slack ne ""} {
            puts $table [format "slack_%s,clock:%s,%s,%s,%.4f" $side $launch $edge $capture $slack]
          }
        }
        set slack [worst_slack [concat [list -from $srams] $to]]
        if {$slack ne ""} {
          puts $table [format "slack_%s,sram_out,%s,%s,%.4f" $side $edge $capture $slack]
        }
      }
    }
  }

  # Worst slack at every port, by edge at the port and by clock. Unlike the
  # port tables, these follow the input and output delays themselves.
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set name [get_full_name $port]
    foreach clock $clocks {
      foreach side {max min} {
        foreach edge {rise fall} {
          if {$direction eq "input"} {
            set arguments [list -${edge}_from $port -to [get_clocks $clock] -path_delay $side]
          } else {
            set arguments [list -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
          }
          set slack [worst_slack $arguments]
          if {$slack ne ""} {
            puts $table [format "slack_%s,%s,%s,%s,%.4f" $side $name $edge $clock $slack]
          }
        }
      }
    }
  }

  # SRAM inputs, and totals
  foreach side {max min} {
    set slack [worst_slack [list -to $srams -path_delay $side]]
    if {$slack eq ""} {
      fail "no $side path to an SRAM"
    }
    puts $table [format "slack_%s,sram_in,,,%.4f" $side $slack]
    with_output_to_variable text { report_tns -$side -digits 4 }
    if {![regexp "tns (?:$side )?(-?\[0-9.\]+)" $text -> tns]} {
      fail "no $side TNS in the report"
    }
    puts $table [format "tns_%s,design,,,%.4f" $side $tns]
  }

  with_output_to_variable text { report_check_types -max_fanout }
  if {![regexp {\n\S+\s+(\d+)\s+(\d+)\s+(-?\d+) \((MET|VIOLATED)\)} $text -> limit fanout slack]} {
    fail "no max fanout check in the report"
  }
  puts $table "fanout_limit,design,,,$limit"
  puts $table "fanout_slack,design,,,$slack"

  with_output_to_variable text { check_setup -verbose }
  set unconstrained 0
  regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
  puts $table "unconstrained,design,,,$unconstrained"
  close $table
  puts "handoff_sdc: figures in $figures"
}

# worst slack of the session, for its log
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
puts "handoff_sdc: done"
