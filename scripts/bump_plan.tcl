# Bump plan of the top

foreach name {BUMP_DB BUMP_OUT} {
  if {![info exists ::env($name)]} {
    puts "bump_plan: ERROR the environment must set $name"
    exit 2
  }
}
set layer_name [expr {[info exists ::env(BUMP_LAYER)] ? $::env(BUMP_LAYER) : "M9"}]
set pitch_limit 45.0
set pad 16.0

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $layer_name]
if {$layer eq "NULL"} {
  puts "bump_plan: ERROR no layer $layer_name"
  exit 1
}
set upright [expr {[$layer getDirection] eq "VERTICAL"}]

# Collect each rail's straps: the centre across the strap and its extent along it
proc straps_of {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    puts "bump_plan: ERROR no net $net_name"
    exit 1
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::layer} {
        continue
      }
      if {$::upright} {
        lassign [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]] centre low high
      } else {
        lassign [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]] centre low high
      }
      if {[dict exists $found $centre]} {
        lassign [dict get $found $centre] old_low old_high
        set low [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
      }
      dict set found $centre [list $low $high]
    }
  }
  return $found
}

foreach net {VDD VSS} {
  set extent($net) [straps_of $net]
  set straps($net) [lsort -integer [dict keys $extent($net)]]
}

# Take every nth strap, so that a rail's bump columns stand at most 45 um apart
# The package puts the VDD and VSS bumps on square grids of their own, each
# rail's bumps at most 45 um apart, the VSS grid offset by half a pitch both
# ways. Each bump column is centred on one of its rail's straps, and the pad
# feeds every strap of that rail that it covers.
set strap_pitch [expr {([lindex $straps(VDD) end] - [lindex $straps(VDD) 0]) / ([llength $straps(VDD)] - 1)}]
set step [expr {max(1, int(floor($pitch_limit * $units / $strap_pitch)))}]
if {$step % 2} {
  incr step -1
}
set step [expr {max(2, $step)}]
set bump_pitch [expr {$step * $strap_pitch}]
if {$bump_pitch > $pitch_limit * $units} {
  puts "bump_plan: ERROR the straps stand [expr {$strap_pitch / double($units)}] um apart, too far for bumps 45 um apart"
  exit 1
}
puts [format "bump_plan: %s straps every %.3f um, bumps of each rail every %.3f um" \
  $layer_name [expr {$strap_pitch / double($units)}] [expr {$bump_pitch / double($units)}]]

# Lay out the bump rows within the die, centred, pads clear of its edge
set half [expr {round($pad / 2 * $units)}]
if {$upright} {
  lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] across_low across_high along_low along_high
} else {
  lassign [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]] across_low across_high along_low along_high
}
set row_pitch [expr {$bump_pitch / 2}]
set row_count [expr {($along_high - $along_low - 2 * $half) / $row_pitch + 1}]
set row_start [expr {$along_low + $half + ($along_high - $along_low - 2 * $half - ($row_count - 1) * $row_pitch) / 2}]
set rows {}
for {set row 0} {$row < $row_count} {incr row} {
  lappend rows [expr {$row_start + $row * $row_pitch}]
}

proc point {across along} {
  set across [expr {$across / double($::units)}]
  set along [expr {$along / double($::units)}]
  if {$::upright} {
    return [format {["%s", %.3f, %.3f]} $::layer_name $across $along]
  }
  return [format {["%s", %.3f, %.3f]} $::layer_name $along $across]
}

# Find the bump columns of a rail from one of its straps on, every nth strap
# whose pad fits the die
proc columns_from {net first} {
  set columns {}
  for {set index $first} {$index < [llength $::straps($net)]} {incr index $::step} {
    set centre [lindex $::straps($net) $index]
    if {$centre - $::half >= $::across_low && $centre + $::half <= $::across_high} {
      lappend columns $centre
    }
  }
  return $columns
}

# Start VDD on the strap that gives the most columns, and then the smallest gap
# at the die's edges. VSS starts half a bump pitch further on.
set best_first 0
set best_score {}
for {set first 0} {$first < $step} {incr first} {
  set columns [columns_from VDD $first]
  if {[llength $columns] == 0} {
    continue
  }
  set gap [expr {max([lindex $columns 0] - $across_low, $across_high - [lindex $columns end])}]
  set score [list [expr {-[llength $columns]}] $gap]
  if {$best_score eq {} || [lindex $score 0] < [lindex $best_score 0] ||
      ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
    set best_first $first
    set best_score $score
  }
}

# Feed each pad on every strap of its rail under it, every quarter of the pad
# along the strap, as the pad's via array does
set along_step [expr {$half / 2}]

# VDD takes the even rows and VSS the odd rows. A feed point past the end of
# its strap moves onto the strap's end.
foreach net {VDD VSS} first_row {0 1} {
  set points($net) {}
  set bumps($net) 0
  if {$net eq "VDD"} {
    set columns [columns_from VDD $best_first]
  } else {
    set columns [columns_from VSS [expr {($best_first + $step / 2) % $step}]]
  }
  for {set row $first_row} {$row < [llength $rows]} {incr row 2} {
    set middle [lindex $rows $row]
    foreach column $columns {
      set fed 0
      foreach centre $straps($net) {
        if {abs($centre - $column) > $half} {
          continue
        }
        lassign [dict get $extent($net) $centre] low high
        if {$middle + $half < $low || $middle - $half > $high} {
          continue
        }
        set fed 1
        set placed {}
        for {set shift -$half} {$shift <= $half} {incr shift $along_step} {
          set along [expr {min(max($middle + $shift, $low), $high)}]
          if {$along ni $placed} {
            lappend placed $along
            lappend points($net) [point $centre $along]
          }
        }
      }
      incr bumps($net) $fed
    }
  }
  puts "bump_plan: $net has $bumps($net) bumps in [llength $columns] columns, [llength $points($net)] feed points"
  if {$bumps($net) == 0} {
    puts "bump_plan: ERROR no $net bump fits the die"
    exit 1
  }
}

# Write the feed points
set channel [open $::env(BUMP_OUT) w]
puts $channel "# Generated by scripts/bump_plan.tcl from the top's power grid; run make bump-plan, do not edit"
puts $channel ""
puts $channel "\[power.sources\]"
foreach net {VDD VSS} {
  puts $channel "$net = \["
  puts $channel "  [join $points($net) ",\n  "],"
  puts $channel "\]"
}
close $channel
puts "bump_plan: wrote $::env(BUMP_OUT)"
