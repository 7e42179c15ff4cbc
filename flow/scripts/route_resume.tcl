# Detailed routing from the last route snapshot

source $::env(SCRIPTS_DIR)/load.tcl

set snapshots [glob -nocomplain -directory $::env(RESULTS_DIR)/route_snapshots drt_iter*.odb]
if {$snapshots eq ""} {
  utl::error FLW 975 "No route snapshot under $::env(RESULTS_DIR)/route_snapshots."
}
set last [lindex [lsort -dictionary $snapshots] end]
regexp {drt_iter(\d+)\.odb$} $last -> iteration
utl::info FLW 978 "Resuming detailed routing from iteration $iteration ([file tail $last])."

# The router restarts its schedule at iteration 0, and with wires present its
# first passes repair only the markers. The earlier run's snapshots move to a
# folder of their own, so that the next resume finds this run's.
# On the full block this stopped in the first iteration with DRT-1231 (a scan
# input pin without an access point), from route-22's snapshot after
# iteration 0, with and without -no_pin_access; it has worked on small blocks
# only (runs/route-23.rst).
set folder $::env(RESULTS_DIR)/route_snapshots/resume_[clock seconds]
file mkdir $folder
foreach snapshot $snapshots {
  file rename $snapshot $folder/[file tail $snapshot]
}
file rename $folder/[file tail $last] $folder/start.odb
load_design route_snapshots/[file tail $folder]/start.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

detailed_route_debug -snapshot_dir $::env(RESULTS_DIR)/route_snapshots
set_debug_level DRT snapshot 1

set arguments [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $::env(DETAILED_ROUTE_ARGS)]

# Pins that lose their access points
# With the snapshot's wires in place, a worker can find no access point on a
# pin (DRT-1231) and the router stops. Each attempt's log is kept in a
# string; the wires of every net so named are destroyed and the router runs
# again, up to PRC_RESUME_ATTEMPTS times. Any other error stops the run.
proc prc_pin_net {block pin} {
  if {[string match PIN/* $pin]} {
    set bterm [$block findBTerm [string range $pin 4 end]]
    if {$bterm eq "NULL"} {
      return NULL
    }
    return [$bterm getNet]
  }
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$cut < 1 || $inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set attempts [expr {[info exists ::env(PRC_RESUME_ATTEMPTS)] ? $::env(PRC_RESUME_ATTEMPTS) : 6}]
set block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route {*}$arguments} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [lmap {whole pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $text] {set pin}]
  set pins [lsort -unique $pins]
  if {$pins eq "" || $attempt >= $attempts} {
    utl::error FLW 979 "Detailed routing stopped on attempt $attempt: $message"
  }
  set cleared 0
  foreach pin $pins {
    set net [prc_pin_net $block $pin]
    if {$net eq "NULL"} {
      utl::error FLW 980 "Pin $pin from DRT-1231 names no net of the block."
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 981 "Attempt $attempt stopped on [llength $pins] pins without access points ([join $pins {, }]); wires of $cleared nets destroyed, routing again."
}

if {[repair_antennas]} {
  detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
