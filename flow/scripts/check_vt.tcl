# Threshold flavour share of the standard cells (DATABASE, SLVT_LIMIT in percent)

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "FAIL: no database given in DATABASE"
  exit 1
}
set limit 25.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Tap, fill and decap cells carry no logic and stay out of the share
set flavours {L LVT SL SLVT R RVT}
set counts {LVT 0 SLVT 0 RVT 0}
set areas {LVT 0.0 SLVT 0.0 RVT 0.0}
set physical {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] || ![dict exists $flavours $suffix]} {
    dict incr unknown $name
    continue
  }
  set flavour [dict get $flavours $suffix]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    dict incr physical $flavour
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

set failed 0
dict for {name count} $unknown {
  puts "FAIL: no flavour for $count cells of $name"
  set failed 1
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL: no standard cells"
  exit 1
}
set total_area [tcl::mathop::+ 0.0 {*}[dict values $areas]]
foreach flavour {LVT SLVT RVT} {
  set count [dict get $counts $flavour]
  set area [dict get $areas $flavour]
  puts [format "%-4s %7d cells %5.1f%%, %8.1f um2 %5.1f%% of the area" $flavour $count \
    [expr {100.0 * $count / $total}] $area [expr {100.0 * $area / $total_area}]]
}
dict for {flavour count} $physical {
  puts "$flavour tap, fill and decap cells, not counted: $count"
}

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit} {
  puts [format "FAIL: SLVT share %.2f%% of %d cells, above %s%%" $share $total $limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "check_vt: clean, SLVT %.2f%% of %d cells (limit %s%%)" $share $total $limit]
