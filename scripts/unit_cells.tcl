# ==============================================================================
# unit_cells.tcl
# Synthesized cells by unit, hierarchy kept
# ==============================================================================

yosys -import

set top        $::env(DESIGN)
set out_dir    $::env(UNIT_CELLS_DIR)
set flat_stat  $::env(UNIT_CELLS_FLAT)
set cell_libs  $::env(SYNTH_LIBS)
set flop_lib   $::env(SYNTH_FLOP_LIB)
set macro_libs $::env(MACRO_LIBS)

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

set liberty {}
foreach lib $cell_libs {
  lappend liberty -liberty $lib
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# The reader flattens unless told otherwise, so the hierarchy is kept here and
# synth runs without -flatten. Every instance becomes a module of its own,
# named module$path, which the counts below rely on.
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)

hierarchy -check -top $top

# ------------------------------------------------------------------------------
# Synthesis, as the flow's own but for the hierarchy
# ------------------------------------------------------------------------------

synth -top $top -noabc -extra-map +/choices/kogge-stone.v
opt -purge

splitnets
yosys rename -wire -suffix _reg t:*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use
opt

abc -D $::env(ABC_PERIOD_PS) {*}$liberty {*}$dont_use
opt_clean -purge

setundef -zero
splitnets
opt_clean -purge

hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge

check -assert -mapped

set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/unit_stat.txt stat -top $top {*}$stat_args

# ------------------------------------------------------------------------------
# Cells of every module
# ------------------------------------------------------------------------------

proc count_selected {pattern} {
  return [lindex [tee -q -s result.string select -count {*}$pattern] 0]
}

# Library cells and macros are leaves, instances of gldpc_* modules are not
set leaf_cells [dict create]
set paths      [dict create]
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] \n] {
  select -module $module
  set all    [count_selected t:*]
  set leaves [count_selected {t:*_ASAP7_75t_* t:fakeram*}]
  set nested [count_selected t:gldpc_*]
  select -clear
  if {$leaves + $nested != $all} {
    error "unit_cells.tcl: module $module has $all cells, $leaves leaves and $nested instances"
  }
  dict set leaf_cells $module $leaves
  if {$module eq $top} {
    continue
  }
  if {![regexp "^(gldpc_\[a-z0-9_\]+)\\\$($top\\..+)\$" $module -> type path]} {
    error "unit_cells.tcl: module $module is not named module\$path"
  }
  dict set paths $path [list $module $type]
}
if {![dict exists $leaf_cells $top]} {
  error "unit_cells.tcl: top module $top not found"
}

# An instance belongs to the nearest enclosing instance, else to the top
proc parent_path {path} {
  set parent ""
  foreach other [dict keys $::paths] {
    if {[string first "$other." $path] == 0 && [string length $other] > [string length $parent]} {
      set parent $other
    }
  }
  return $parent
}

proc total_cells {path} {
  lassign [dict get $::paths $path] module
  set total [dict get $::leaf_cells $module]
  foreach other [dict keys $::paths] {
    if {[parent_path $other] eq $path} {
      incr total [total_cells $other]
    }
  }
  return $total
}

set units     [dict create]
set instances {}
foreach path [lsort -dictionary [dict keys $paths]] {
  if {[parent_path $path] ne ""} {
    continue
  }
  lassign [dict get $paths $path] module type
  set cells [total_cells $path]
  lappend instances [string range $path [string length $top.] end] $type $cells
  dict lappend units $type $cells
}

set hier_total [dict get $leaf_cells $top]
foreach {instance type cells} $instances {
  incr hier_total $cells
}

# The same count, flattened, holds the walk above to account
flatten -noscopeinfo
hierarchy -top $top
set flat_check [count_selected t:*]
if {$flat_check != $hier_total} {
  error "unit_cells.tcl: units add up to $hier_total cells, the flattened design has $flat_check"
}
tee -q -o $out_dir/unit_stat_flattened.txt stat {*}$stat_args

# ------------------------------------------------------------------------------
# Flat synthesis of the flow
# ------------------------------------------------------------------------------

# Cell total and count by type of a one-module stat report
proc read_stat {file} {
  if {![file readable $file]} {
    error "unit_cells.tcl: no stat report $file"
  }
  set handle [open $file]
  set lines  [split [read $handle] \n]
  close $handle
  set modules 0
  set total   -1
  set types   [dict create]
  foreach line $lines {
    if {[string match "=== * ===" [string trim $line]]} {
      incr modules
    } elseif {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
      set total $count
    } elseif {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fakeram\S+)$} $line -> count type]} {
      dict set types $type $count
    }
  }
  if {$modules != 1 || $total < 0} {
    error "unit_cells.tcl: $file is not the stat report of one flat module"
  }
  set sum 0
  foreach count [dict values $types] {
    incr sum $count
  }
  if {$sum != $total} {
    error "unit_cells.tcl: $file lists $sum cells by type against $total in all"
  }
  return [list $total $types]
}

lassign [read_stat $flat_stat] flat_total flat_types
lassign [read_stat $out_dir/unit_stat_flattened.txt] kept_total kept_types

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $out_dir/unit_cells.txt w]
puts $report "Generated by scripts/unit_cells.tcl (make unit-cells): synthesized cells of $top"
puts $report "by unit, with the hierarchy kept; each count includes the unit's submodules."
puts $report ""
puts $report [format "%-22s %10s %12s %10s" unit instances "cells each" cells]
foreach type [lsort [dict keys $units]] {
  set counts [lsort -integer [dict get $units $type]]
  set each   [lindex $counts 0]
  if {[lindex $counts end] != $each} {
    set each "[lindex $counts 0]-[lindex $counts end]"
  }
  set sum 0
  foreach count $counts {
    incr sum $count
  }
  puts $report [format "%-22s %10d %12s %10d" $type [llength $counts] $each $sum]
}
puts $report [format "%-22s %10d %12d %10d" "$top own logic" 1 [dict get $leaf_cells $top] [dict get $leaf_cells $top]]
puts $report [format "%-22s %34d" "total, hierarchy kept" $hier_total]
puts $report [format "%-22s %34d" "flat synthesis" $flat_total]
puts $report [format "%-22s %34d %+.1f %%" "difference" [expr {$hier_total - $flat_total}] \
  [expr {100.0 * ($hier_total - $flat_total) / $flat_total}]]
puts $report ""
puts $report "flat synthesis report: $flat_stat"
puts $report ""

puts $report "Difference by cell type, hierarchy kept less flat:"
puts $report [format "%-26s %10s %10s %10s" type flat kept difference]
set differences {}
foreach type [lsort -unique [concat [dict keys $flat_types] [dict keys $kept_types]]] {
  set flat [expr {[dict exists $flat_types $type] ? [dict get $flat_types $type] : 0}]
  set kept [expr {[dict exists $kept_types $type] ? [dict get $kept_types $type] : 0}]
  if {$kept != $flat} {
    lappend differences [list $type $flat $kept [expr {$kept - $flat}]]
  }
}
foreach row [lsort -integer -decreasing -index 3 $differences] {
  puts $report [format "%-26s %10d %10d %+10d" {*}$row]
}
puts $report ""

puts $report "Instances:"
puts $report [format "%-34s %-22s %10s" instance module cells]
foreach {instance type cells} $instances {
  puts $report [format "%-34s %-22s %10d" $instance $type $cells]
}
close $report
