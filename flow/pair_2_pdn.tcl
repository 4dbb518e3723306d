# ==============================================================================
# pair_2_pdn.tcl
# Top grid: M8 and M9 over both copies, rails in edge rows
# ==============================================================================

source flow/pair_common.tcl

load_pair_stage pair_1_floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------

# The edge rows repeat the block's own stack up to M7. M8 and M9 straps
# cover the whole die and are the top's supply pins, where the bumps land.
# M8 is narrow and dense, so that every point of a copy's M7 supply pins
# lies within about 1 um of an M8 strap of its rail. M9 carries each bump's
# current sideways at 0.4 ohm a square, so its straps are wide. The north
# rows hold several M8 straps of each rail and reach them through their own
# M7.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.700
lassign $::env(PAIR_M8) width spacing pitch offset
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(PAIR_M9) width spacing pitch offset
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the deck's cut spacing, and a
# V7 pitch of 80 nm keeps clear of its 45 nm
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# Each copy's M7 straps are its supply pins; the top's M8 straps cross
# them and are tied down at every crossing
define_pdn_grid -name copies -voltage_domains CORE -macro -cells gldpc_dec \
  -halo [lrepeat 4 $::env(PAIR_MACRO_HALO)]
add_pdn_connect -grid copies -layers {M7 M8} -cut_pitch {0.08 0.08}

# ------------------------------------------------------------------------------
# Pin corridors
# ------------------------------------------------------------------------------

# Each copy pin that faces the edge rows is buried in the copy's
# obstruction, so it can only be reached along its own track through the
# keep-out. A strap of the same layer across that track would cut it off,
# so the track is kept clear through the keep-out while the grid is built.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set halo     [expr {round($::env(PAIR_MACRO_HALO) * $dbu)}]
set margin   [expr {round(0.2 * $dbu)}]
set corridors {}
lassign [block_instances] west_copy east_copy

foreach copy [list $west_copy $east_copy] {
  set copy_box [$copy getBBox]
  foreach iterm [$copy getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box   [$iterm getBBox]
    set layer [[ord::get_db_tech] findLayer [pin_layer $iterm]]
    if {$copy eq $west_copy && [$box xMin] == [$copy_box xMin]} {
      set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}]]
    } elseif {$copy eq $east_copy && [$box xMax] == [$copy_box xMax]} {
      set area [list [$box xMin] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $margin}]]
    } elseif {[$box yMax] == [$copy_box yMax]} {
      set area [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $halo}]]
    } else {
      continue
    }
    lappend corridors [odb::dbObstruction_create $block $layer {*}$area]
  }
}

# The top's own ports are kept clear too. The M8 straps reach the north
# edge, and the north rows' M7 that joins them would otherwise run over the
# ports on M7.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend corridors [odb::dbObstruction_create $block [$box getTechLayer] \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}

pdngen

foreach corridor $corridors {
  odb::dbObstruction_destroy $corridor
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pair_2_pdn

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# A square bump array over the die, the rails in a checkerboard, so each
# rail's nearest bumps stand one pitch apart diagonally. A pad lands on
# every M9 strap of its rail that lies wholly under it, so the sign-off
# configuration feeds each bump at points along those straps, one every
# PAIR_FEED_STEP across the pad. They are written to power_sources.toml.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_box    [$block getDieArea]
set die_width  [expr {double([$die_box dx]) / $dbu}]
set die_height [expr {double([$die_box dy]) / $dbu}]
set pitch      $::env(PAIR_BUMP_PITCH)
set pad        $::env(PAIR_PAD_SIZE)
set feed_step  $::env(PAIR_FEED_STEP)
set columns    [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set rows       [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set x_first    [expr {($die_width  - ($columns - 1) * $pitch) / 2.0}]
set y_first    [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]
set feeds      [expr {int(round($pad / $feed_step))}]
lassign $::env(PAIR_M9) strap_width

# M9 strap centres of each net
proc strap_centres {net_name} {
  set centres {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x   [expr {$x_first + $column * $pitch}]
    set y   [expr {$y_first + $row * $pitch}]
    foreach strap [strap_centres $net] {
      if {abs($strap - $x) > ($pad - $strap_width) / 2.0} {
        continue
      }
      for {set feed 0} {$feed < $feeds} {incr feed} {
        set feed_y [expr {$y - $pad / 2.0 + ($feed + 0.5) * $feed_step}]
        dict lappend sources $net [list $strap $feed_y]
      }
    }
  }
}

set toml [open $report_dir/power_sources.toml w]
puts $toml [format "# %d x %d bumps, %.1f um pitch, %.1f um pads, feeds %.1f um apart" \
  $columns $rows $pitch $pad $feed_step]
foreach net {VDD VSS} {
  puts $toml "sources.$net = \["
  foreach source [dict get $sources $net] {
    puts $toml [format {  ["M9", %.3f, %.3f],} {*}$source]
  }
  puts $toml "\]"
}
close $toml

# ------------------------------------------------------------------------------
# Drop estimate
# ------------------------------------------------------------------------------

# Sheet and cut resistances of M6 to M9 are those that sign-off takes for
# the kit; the platform gives M8 and M9 none. Each copy draws the power
# given in PAIR_BLOCK_MW at the typical supply, and is fed at the same
# points as at sign-off.
set tech [ord::get_db_tech]
foreach {layer ohms} {M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

set supply 0.70
foreach inst [block_instances] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(PAIR_BLOCK_MW) / 1000.0}]
}

set drop_report [open $report_dir/pair_2_pdn_drop.txt w]
puts $drop_report [format "%-24s %d x %d, %.1f um pitch, %.1f um pads" bumps $columns $rows $pitch $pad]
puts $drop_report [format "%-24s %s and %s" "M8 and M9 straps" $::env(PAIR_M8) $::env(PAIR_M9)]
puts $drop_report [format "%-24s %.1f mW each, estimate" "copies" $::env(PAIR_BLOCK_MW)]
close $drop_report

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc [open $result_dir/feeds_$net.loc w]
  foreach source [dict get $sources $net] {
    puts $vsrc [format "%.3f, %.3f, %.3f, %.2f" {*}$source $strap_width [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $vsrc
  tee -file $report_dir/pair_2_pdn_drop.txt -append \
    "analyze_power_grid -net $net -vsrc $result_dir/feeds_$net.loc"
}
