# ==============================================================================
# write_flat_views.tcl
# Netlist and parasitics of one level for flat timing
# ==============================================================================

# openroad -exit scripts/write_flat_views.tcl, with CHECK_ODB, CHECK_NETLIST,
# CHECK_SPEF and CHECK_EXTRACTION in the environment. CHECK_EXTRACTION is
# "extract" for a routed database, "placement" for an estimate from placement,
# or "none" for a netlist alone. The corner libraries come from SS_LIBS.

foreach name {CHECK_ODB CHECK_NETLIST CHECK_SPEF CHECK_EXTRACTION PLATFORM_DIR SS_LIBS MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_flat_views.tcl: $name is not set"
  }
}
set extraction $::env(CHECK_EXTRACTION)
if {$extraction ni {extract placement none}} {
  error "write_flat_views.tcl: unknown extraction $extraction"
}
foreach file [concat $::env(CHECK_ODB) $::env(SS_LIBS)] {
  if {![file exists $file]} {
    error "write_flat_views.tcl: $file does not exist"
  }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps, fill and decap have no Liberty view, so they are left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

file mkdir [file dirname $::env(CHECK_SPEF)]
switch $extraction {
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(CHECK_SPEF)
  }
  placement {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
  }
  none {
    # A link left by an earlier run points at the hand-off SPEF: remove the
    # link, never write through it
    file delete -force $::env(CHECK_SPEF)
    set handle [open $::env(CHECK_SPEF) w]
    close $handle
  }
}
