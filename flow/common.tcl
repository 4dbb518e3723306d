# ==============================================================================
# common.tcl
# Shared loading and saving for the OpenROAD stages
# ==============================================================================

set design     $::env(DESIGN)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Cell Liberty comes first, so the session's units are ps and fF. With more
# than one corner, each reads its own cell list (SS_LIBS, FF_LIBS) and the
# typical-only macro views.
proc read_views {{corners SS}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [concat $::env(${corners}_LIBS) $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    return
  }
  # The kit's FF RVT XOR, XNOR and half-adder views have arcs that SS lacks
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Cells that no stage may add. Scan flops and clock gates come only from the
# scan stage and the RTL, and DFFHQx4 has no scan twin.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
}

# The fanout limit of the repair steps. It is the flow's, not the SDC's, so
# that sign-off judges only the kit's slew and capacitance limits.
proc set_flow_fanout {} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# The reset synchronizers stay plain flops and off the chains
proc chain_excluded {inst} {
  return [string match {u_rst_*} [$inst getName]]
}

# SDFHx1 to x3 are the muxed-scan twins of DFFHQNx1 to x3, in the same flavour
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The platform's clock wire is 51 ohm/um, while the tree runs on M5 at 19
proc set_flow_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

proc load_stage {stage {corners SS}} {
  read_views $corners
  read_db $::env(RESULT_DIR)/$stage.odb
  read_sdc $::env(SDC_FILE)
  set_flow_dont_use
  set_flow_rc
}

proc save_stage {stage} {
  write_db $::env(RESULT_DIR)/$stage.odb
}

# Every supply pin of every instance must be on a supply net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "FLW-0001 [llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
}

# Every port and timing endpoint must be constrained
proc check_constrained {} {
  sta::with_output_to_variable text {
    check_setup
  }
  if {[string trim $text] ne ""} {
    puts $text
    error "FLW-0002 check_setup found unconstrained or unclocked logic"
  }
}
