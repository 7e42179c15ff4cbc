# Detailed routing on from a route snapshot, continuing the router's schedule
#
# A plain detailed_route on a routed snapshot (route_resume.tcl) restarts the
# router's schedule at iteration 0, and for nets that already have wires its
# first three iterations only route what is unrouted, so the markers that the
# snapshot holds wait three iterations of the whole block (runs/route-26.rst).
# This script instead prepares the router once (pin access, guides, track
# assignment: detailed_route -single_step_dr) and then runs the schedule's
# rows one by one with drt::step_dr, from the row after the snapshot's
# iteration.
#
# The rows below are the installed router's default schedule (strategy() in
# FlexDR.cpp of OpenROAD 26Q2, with ROUTESHAPECOST 8 and MARKERCOST 32):
#   size offset mazeEndIter drcCost markerCost fixedShapeCost markerDecay
#   ripupMode followGuide
# with ripupMode 0 DRC, 1 ALL, 2 NEARDRC and 3 INCR, as drt::step_dr takes
# them. Two parts of the router's own loop are not reproduced: it widens
# the worker clip after an iteration with congested workers, and it writes
# no snapshot between rows. The only checkpoint is drt::step_end, which
# writes the wires into the database; a write_db between rows writes the
# snapshot as loaded. So each run of this script ends with step_end and a
# snapshot of its own, route_snapshots/step_iterN.odb for the last row N
# run, and the next run starts from it in a new process.
#
# The first step after -single_step_dr takes the geometry of iteration 0 in
# incremental mode (only unrouted nets are routed), and it finds the
# snapshot's markers. Without it, on a small stock block, row 2 as the first
# step aborted in FlexDR::initDR_mergeBoundaryPin, and row 3 as the first
# step found no marker and reported no violation, where the snapshot holds
# 16 and the warm-up finds 31.
#
# Environment:
#   PRC_STEP_SNAPSHOT  snapshot to start from (default: the one of the highest
#                      iteration under route_snapshots, drt_iterN or step_iterN)
#   PRC_STEP_MINUTES   no row starts once the run's minutes, plus twice the
#                      longest of the last three rows, would pass this; the
#                      first row always runs (0: no limit)
#   PRC_STEP_LAST      last row to run (default 64)

source $::env(SCRIPTS_DIR)/load.tcl

proc prc_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set folder $::env(RESULTS_DIR)/route_snapshots
set snapshot [prc_env PRC_STEP_SNAPSHOT ""]
if {$snapshot eq ""} {
  set best -1
  foreach file [glob -nocomplain -directory $folder drt_iter*.odb step_iter*.odb] {
    if {![regexp {(drt|step)_iter(\d+)\.odb$} $file -> kind number]} {
      continue
    }
    # A step snapshot of the same row is the later one
    set rank [expr {2 * $number + ($kind eq "step")}]
    if {$rank > $best} {
      set best $rank
      set snapshot $file
    }
  }
  if {$snapshot eq ""} {
    utl::error FLW 1000 "No route snapshot under $folder."
  }
}
if {![regexp {(drt|step)_iter(\d+)\.odb$} $snapshot -> kind done]} {
  utl::error FLW 1001 "Snapshot $snapshot is not named drt_iterN.odb or step_iterN.odb."
}
if {![file exists $snapshot]} {
  utl::error FLW 1002 "Snapshot $snapshot does not exist."
}
set minutes [prc_env PRC_STEP_MINUTES 0]
set last [prc_env PRC_STEP_LAST 64]
foreach {name value} [list PRC_STEP_MINUTES $minutes PRC_STEP_LAST $last] {
  if {![string is double -strict $value] || $value < 0} {
    utl::error FLW 1003 "$name must be a number from 0, not '$value'."
  }
}

set S 8
set M 32
set schedule [list \
  [list 7  0  3 $S 0 $S 0.950 1 1] \
  [list 7 -2  3 $S $S $S 0.950 1 1] \
  [list 7 -5  3 $S $S $S 0.950 1 1]]
foreach row {
  {7  0  8  1  1   2 0.950 0}
  {7 -1  8  1  1   2 0.950 0}
  {7 -2  8  1  1   2 0.950 0}
  {7 -3  8  1  1   2 0.950 0}
  {7 -4  8  1  1   2 0.950 0}
  {7 -5  8  1  1   2 0.950 0}
  {7 -6  8  1  1   2 0.950 0}
  {7  0  8  2  1   3 0.950 0}
  {7 -1  8  2  1   3 0.950 0}
  {7 -2  8  2  1   3 0.950 0}
  {7 -3  8  2  1   3 0.950 0}
  {7 -4  8  2  1   3 0.950 0}
  {7 -5  8  2  1   4 0.950 0}
  {7 -6  8  2  1   4 0.950 0}
  {7 -3  8  1  1   4 0.950 1}
  {7  0  8  4  1   4 0.950 0}
  {7 -1  8  4  1   4 0.950 0}
  {7 -2  8  4  1  10 0.950 0}
  {7 -3  8  4  1  10 0.950 0}
  {7 -4  8  4  1  10 0.950 0}
  {7 -5  8  1  1  10 0.950 2}
  {7 -6  8  4  1  10 0.950 0}
  {5 -2  8  1  1  10 0.950 1}
  {7  0  8  8  2  10 0.950 0}
  {7 -1  8  8  2  10 0.950 0}
  {7 -2  8  8  2  10 0.950 0}
  {7 -3  8  8  2  10 0.950 0}
  {7 -4  8  1  1  50 0.950 2}
  {7 -5  8  8  2  50 0.950 0}
  {7 -6  8  8  2  50 0.950 0}
  {3 -1  8  1  1  50 0.950 1}
  {7  0  8 16  4  50 0.950 0}
  {7 -1  8 16  4  50 0.950 0}
  {7 -2  8 16  4  50 0.950 0}
  {7 -3  8  1  1  50 0.950 2}
  {7 -4  8 16  4  50 0.950 0}
  {7 -5  8 16  4  50 0.950 0}
  {7 -6  8 16  4 100 0.990 0}
  {3 -2  8  1  1 100 0.990 1}
  {7  0 16 16  4 100 0.990 0}
  {7 -1 16 16  4 100 0.990 0}
  {7 -2 16  1  1 100 0.990 2}
  {7 -3 16 16  4 100 0.990 0}
  {7 -4 16 16  4 100 0.990 0}
  {7 -5 16 16  4 100 0.990 0}
  {7 -6 16 16  4 100 0.990 0}
  {3  0  8  1  1 100 0.990 1}
  {7  0 32 32  8 100 0.999 0}
  {7 -1 32  1  1 100 0.999 2}
  {7 -2 32 32  8 100 0.999 0}
  {7 -3 32 32  8 100 0.999 0}
  {7 -4 32 32  8 100 0.999 0}
  {7 -5 32 32  8 100 0.999 0}
  {7 -6 32 32  8 100 0.999 0}
  {3 -1  8  1  1 100 0.999 1}
  {7  0 64  1  1 100 0.999 2}
  {7 -1 64 64 16 100 0.999 0}
  {7 -2 64 64 16 100 0.999 0}
  {7 -3 64 64 16 100 0.999 0}
  {7 -4 64 64 16 100 0.999 0}
  {7 -5 64 64 16 100 0.999 0}
  {7 -6 64 64 16 100 0.999 0}
} {
  # drcCost and fixedShapeCost in shape costs, markerCost in marker costs
  lassign $row size offset maze drc marker fixed decay ripup
  lappend schedule [list $size $offset $maze [expr {$drc * $S}] \
    [expr {$marker * $M}] [expr {$fixed * $S}] $decay $ripup 0]
}
if {[llength $schedule] != 65} {
  utl::error FLW 1004 "The schedule has [llength $schedule] rows, not 65."
}

set first [expr {$done + 1}]
if {$first > $last || $first > 64} {
  utl::error FLW 1005 "Snapshot $snapshot is of iteration $done; no row is left up to $last."
}
utl::info FLW 1006 "Detailed routing from [file tail $snapshot] at row $first, up to row $last, within $minutes minutes (0: no limit)."

# load_design reads from the results folder
set results [file normalize $::env(RESULTS_DIR)]/
set path [file normalize $snapshot]
if {[string first $results $path] != 0} {
  utl::error FLW 1012 "Snapshot $snapshot lies outside $results."
}
load_design [string range $path [string length $results] end] 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

set arguments [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $::env(DETAILED_ROUTE_ARGS)]

set start [clock milliseconds]
proc prc_minutes {since} {
  return [expr {([clock milliseconds] - $since) / 60000.0}]
}

log_cmd detailed_route {*}$arguments -single_step_dr
utl::info FLW 1007 "Router prepared in [format %.1f [prc_minutes $start]] minutes."

proc prc_step {label row} {
  set since [clock milliseconds]
  drt::step_dr {*}$row
  set count [drt::detailed_route_num_drvs]
  set took [prc_minutes $since]
  utl::info FLW 1008 "Row $label ([join $row { }]): $count violations in [format %.1f $took] minutes."
  return [list $count $took]
}

# Incremental pass in the geometry of iteration 0
set warm [lreplace [lindex $schedule 0] 7 7 3]
lassign [prc_step warm-up $warm] count took

# A row's time follows its markers more than its rip-up mode: on the block,
# the warm-up took 37.0 minutes and row 2 52.6 at 20,000 markers, rows 10 to
# 15 about 1 each at 127, and row 17, a full rip-up, 2.8 at 127 (route-28c).
# Measured from the longest row so far, that run stopped with 51 of its 200
# minutes unused; a row is predicted instead from the last three. That is
# no bound: on the small block at one thread, row 5 took 2.6 minutes after
# rows of 0.4 and 0.1.
set ran ""
set times {}
for {set row $first} {$row <= $last} {incr row} {
  if {$ran ne ""} {
    set predicted [expr {2 * [tcl::mathfunc::max {*}[lrange $times end-2 end]]}]
    if {$minutes > 0 && [prc_minutes $start] + $predicted > $minutes} {
      utl::info FLW 1009 "Row $row, predicted at [format %.1f $predicted] minutes, would pass the $minutes minutes; stopping after row $ran."
      break
    }
  }
  lassign [prc_step $row [lindex $schedule $row]] count took
  lappend times $took
  set ran $row
  if {$count == 0} {
    break
  }
}
if {$ran eq ""} {
  utl::error FLW 1010 "No row was run."
}

drt::step_end
set count [drt::detailed_route_num_drvs]
orfs_write_db $folder/step_iter$ran.odb
utl::info FLW 1011 "Rows $first to $ran leave $count violations: [file tail $folder]/step_iter$ran.odb after [format %.1f [prc_minutes $start]] minutes."
if {$count > 0} {
  exit
}

if {[repair_antennas]} {
  detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
