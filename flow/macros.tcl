# ==============================================================================
# macros.tcl
# SRAM band along the south edge
# ==============================================================================

# The nine SRAMs stand in one band, flush with the core's south edge. All
# their pins are on one long edge (M4), so each column turns that edge to a
# channel. The prior pair has a channel of its own, the posterior banks pair
# up across two channels, and the list SRAM faces the sign pair. Columns
# without a channel between them stand back to back. Two SRAMs of one column
# stand STACK_GAP_UM apart.

# ------------------------------------------------------------------------------
# Band
# ------------------------------------------------------------------------------

#   wrappers             master            orient  channel west (um)
set band {
  {u_prior0 u_prior1}    fakeram7_64x256   MY      0
  {u_post0}              fakeram_256x128   MY      22
  {u_post1}              fakeram_256x128   R0      12
  {u_post2}              fakeram_256x128   MY      0
  {u_post3}              fakeram_256x128   R0      12
  {u_list}               fakeram_256x128   MY      0
  {u_sign0 u_sign1}      fakeram_256x64    R0      12
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SRAMs by master, named by their wrapper instance
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACROS)} {
    set wrapper [lindex [split [$inst getName] .] 0]
    dict set found $wrapper $inst
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set band_width 0.0
foreach {wrappers master orient channel} $band {
  set column_width [microns [[[ord::get_db] findMaster $master] getWidth]]
  set band_width   [expr {$band_width + $channel + $column_width}]
}

# The band is centred, on the M5 track pitch, and starts at the core's edge
set die_width [microns [[$block getDieArea] dx]]
set core_y    [microns [[$block getCoreArea] yMin]]
set x         [expr {0.048 * round(($die_width - $band_width) / 2.0 / 0.048)}]
set placed    {}

foreach {wrappers master orient channel} $band {
  set x [expr {$x + $channel}]
  set y $core_y
  foreach wrapper $wrappers {
    if {![dict exists $found $wrapper]} {
      error "macros.tcl: no SRAM under $wrapper"
    }
    set inst [dict get $found $wrapper]
    if {[[$inst getMaster] getName] ne $master} {
      error "macros.tcl: $wrapper holds [[$inst getMaster] getName], not $master"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $wrapper

    # Keep-out all round, matched by tapcell's row cut
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo

    # The next SRAM of the column stands a gap above, clear of this one's edge
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $::env(STACK_GAP_UM)}]
  }
  set x [expr {$x + [microns [[[ord::get_db] findMaster $master] getWidth]]}]
}

set unplaced [lmap wrapper [dict keys $found] {expr {$wrapper in $placed ? [continue] : $wrapper}}]
if {[llength $unplaced]} {
  error "macros.tcl: SRAMs outside the band plan: $unplaced"
}
