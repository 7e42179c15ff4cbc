# Setup repair in rounds within a time budget, shared by the placement and
# tree stages
#
# Setup misses by more than one repair call mends, so repair runs in rounds on
# the worst endpoints (TNS share in percent), and no round starts that the
# budget would not hold, going by the last one. Rounds stop once the worst
# slack reaches the margin (ps), or when one gains less than 1 ps of worst
# slack and 1% of total negative slack (or none, with TNS at zero above a
# margin).
# scan_en is held low meanwhile, as in the functional mode, since its free
# input delay fails every clock gate's SE check by some 700 ps and would take
# all the effort.
proc prc_setup_repair {minutes tns passes {margin 0}} {
  set_case_analysis 0 [get_ports scan_en]
  set budget [expr {[clock seconds] + 60 * $minutes}]
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  utl::info FLW 955 [format "Setup before repair: worst slack %.1f ps, total %.0f ns." \
    $worst [expr {$total / 1000.0}]]
  set round 0
  while {$worst < $margin && [clock seconds] + $round < $budget} {
    set start [clock seconds]
    repair_timing -setup -setup_margin $margin -repair_tns $tns \
      -max_passes $passes -skip_last_gasp -verbose
    set round [expr {[clock seconds] - $start}]
    set slack [sta::worst_slack -max]
    set negative [sta::total_negative_slack -max]
    utl::info FLW 952 [format "Setup round of %d s: worst slack %.1f ps, total %.0f ns." \
      $round $slack [expr {$negative / 1000.0}]]
    if {$slack < $worst + 1.0 && $negative <= $total + 0.01 * abs($total)} {
      break
    }
    set worst $slack
    set total $negative
  }
  unset_case_analysis [get_ports scan_en]
}
