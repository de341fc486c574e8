namespace eval views {}

proc views::ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

# one record per line for scripts/check_views.py
proc views::put {args} {
  puts "view [join $args { }]"
}

# setup and hold of every input arc, by data edge at the port and capture clock edge
# They are formed as write_timing_model forms them: data arrival less capture latency plus the library setup, and
# capture latency less data arrival plus the library hold, with no clock uncertainty.
proc views::input_checks {kind} {
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach side {max min} {
        set path_ends [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1 \
          -endpoint_path_count 1]
        foreach path_end $path_ends {
          set edge [$path_end target_clk_edge]
          set arrival [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          if {$side eq "max"} {
            set value [expr {$arrival - $latency + $margin}]
            set check setup
          } else {
            set value [expr {$latency - $arrival + $margin}]
            set check hold
          }
          set capture [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
          put $kind $name $transition $check [get_name [$edge clock]] $capture [ns $value]
        }
      }
    }
  }
}

# clock to output from each rising clock edge
proc views::output_delays {kind} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach transition {rise fall} {
        foreach side {max min} {
          foreach path_end [find_timing_paths -rise_from $clock -${transition}_to $port -path_delay $side] {
            put $kind $name $transition $side [get_name $clock] [ns [$path_end data_arrival_time]]
          }
        }
      }
    }
  }
}

proc views::run {} {
  set ::views::corner $::env(CORNER)
  read_db $::env(DATABASE)
  define_corners $::views::corner
  foreach liberty $::env(LIBERTY) {
    read_liberty -corner $::views::corner $liberty
  }
  set block [ord::get_db_block]
  put corner $::views::corner

  # pin plan
  # The plan script runs on the final database with place_pin only recorded, so its own edge, bus and order
  # logic decides where each port belongs.
  if {[info exists ::env(PLAN)] && $::env(PLAN) ne ""} {
    set die [$block getDieArea]
    put die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
      [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]
    rename ::place_pin ::views::place_pin
    proc ::place_pin {args} {
      foreach key {-pin_name -layer -location} {
        set option($key) [lindex $args [expr {[lsearch -exact $args $key] + 1}]]
      }
      views::put plan $option(-pin_name) $option(-layer) {*}$option(-location)
    }
    uplevel #0 [list source $::env(PLAN)]
    rename ::place_pin {}
    rename ::views::place_pin ::place_pin

    # ports, the gates on their nets and any diode
    foreach bterm [$block getBTerms] {
      set gates 0
      set diodes 0
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[$master getName] eq $::env(DIODE)} {
            incr diodes
          } elseif {[$iterm getIoType] eq "INPUT"} {
            incr gates
          }
        }
      }
      put port [$bterm getName] [$bterm getIoType] [$bterm getSigType] $gates $diodes
    }
  }

  if {![info exists ::env(SPEF)]} {
    put done
    return
  }

  # timing as signed off, then as the model states it
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
  set_clock_latency -source 0 [all_clocks]
  set_drive 0 [all_inputs]
  input_checks signoff_input
  output_delays output

  # port nets, for the model's pin capacitance and load tables
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      put net $name [format %.6f [expr {[$net capacitance $::views::corner max] * 1e12}]]
    }
  }

  # The model carries no on-chip variation, so it is measured against timing without the derates.
  unset_timing_derate
  input_checks input
  output_delays nominal_output
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock_pins -clock $name]
    if {![llength $pins]} {
      continue
    }
    foreach transition {rise fall} {
      set offset [expr {[lindex [$clock waveform] [expr {$transition eq "rise" ? 0 : 1}]] * 1e9}]
      set early {}
      set late {}
      foreach pin $pins {
        lappend early [get_property $pin arrival_min_$transition]
        lappend late [get_property $pin arrival_max_$transition]
      }
      put latency $name $transition min [format %.5f [expr {[tcl::mathfunc::min {*}$early] - $offset}]]
      put latency $name $transition max [format %.5f [expr {[tcl::mathfunc::max {*}$late] - $offset}]]
    }
  }
  put done
}

if {[catch views::run message]} {
  views::put error [string map {"\n" " "} $message]
  exit 1
}
