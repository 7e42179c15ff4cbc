# Static IR drop per supply net at TT (DATABASE, SDC, ACTIVITY, SCOPE, SPEF, OUTPUT)

# ACTIVITY is a SAIF or VCD of the workload, read with SCOPE (the instance path of
# the block in the testbench), or input=A or global=A for a vectorless estimate
# (toggles per clock cycle). Every error exits with 2, a drop over the limit with 1.
if {[catch {
  set platform $::env(PLATFORM_DIR)
  set output $::env(OUTPUT)
  file mkdir $output

  # Limit from the locked limits file
  set limits [open signoff/prc.limits.toml]
  set limit_text [read $limits]
  close $limits
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limit_text -> limit_pct]} {
    error "no ir_drop_pct in signoff/prc.limits.toml"
  }

  # Typical corner views
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
  read_db $::env(DATABASE)
  read_sdc $::env(SDC)

  # The kit gives no resistance for M8 and M9, and the analysis stops without one.
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 0
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 0
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }

  # Activity
  set activity $::env(ACTIVITY)
  if {[regexp {^(input|global)=([0-9.]+)$} $activity -> kind value]} {
    set_power_activity -$kind -activity $value
  } else {
    # A scope that matches nothing annotates no pin and leaves the default activity.
    sta::redirect_string_begin
    set failed [catch {
      if {[string match *.saif $activity]} {
        read_saif -scope $::env(SCOPE) $activity
      } else {
        read_vcd -scope $::env(SCOPE) $activity
      }
    } message]
    set annotation [sta::redirect_string_end]
    puts -nonewline $annotation
    if {$failed} {
      error $message
    }
    if {![regexp {Annotated (\d+) pin} $annotation -> pins] || $pins == 0} {
      error "no pin activity from $activity under $::env(SCOPE)"
    }
  }
  report_power > $output/power.rpt

  # SRAM power of the specification, added to each instance's own
  set macro_mw {fakeram_256x64 3.5 fakeram7_128x64 2.0}
  set scene [sta::cmd_scene]
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[dict exists $macro_mw $master]} {
      set own [lindex [sta::instance_power $inst $scene] 3]
      set total [expr {$own + [dict get $macro_mw $master] * 1e-3}]
      set_pdnsim_inst_power -inst [get_full_name $inst] -power $total
      puts [format "%s %s: %.2f mW" [get_full_name $inst] $master [expr {$total * 1e3}]]
    }
  }

  # Drop per net, fed from the M9 pins
  set supply 0.7
  set failures {}
  foreach net {VDD VSS} {
    if {$net eq "VDD"} {
      set_pdnsim_net_voltage -net $net -voltage $supply
    } else {
      set_pdnsim_net_voltage -net $net -voltage 0
    }
    set file $output/[string tolower $net]_voltage.csv
    analyze_power_grid -net $net -source_type FULL -voltage_file $file

    set worst 0.0
    set where ""
    set sum 0.0
    set count 0
    set over 0
    set limit_volts [expr {$supply * $limit_pct / 100.0}]
    set csv [open $file]
    gets $csv
    while {[gets $csv line] >= 0} {
      lassign [split $line ,] name terminal layer x y volts
      if {$net eq "VDD"} {
        set drop [expr {$supply - $volts}]
      } else {
        set drop $volts
      }
      set sum [expr {$sum + $drop}]
      incr count
      if {$drop > $limit_volts} {
        incr over
      }
      if {$drop > $worst} {
        set worst $drop
        set where "$name at ($x, $y)"
      }
    }
    close $csv
    if {$count == 0} {
      error "no instance voltages for $net"
    }
    set worst_pct [expr {100.0 * $worst / $supply}]
    puts [format "%s: worst %.2f%% (%.1f mV) at %s, average %.2f%%, %d of %d instances over %.1f%%" \
      $net $worst_pct [expr {$worst * 1e3}] $where [expr {100.0 * $sum / $count / $supply}] \
      $over $count $limit_pct]
    if {$worst_pct > $limit_pct} {
      lappend failures $net
    }
  }
} message]} {
  puts "ERROR: $message"
  exit 2
}

if {[llength $failures] > 0} {
  puts "FAIL: static drop over $limit_pct% on $failures"
  exit 1
}
puts "PASS: static drop within $limit_pct% on VDD and VSS"
exit 0
