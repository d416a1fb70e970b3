# Port slack of the block, its timing model and its constraint views

set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set views $::env(MODEL_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

# Budget of each clock's ports in ns
set budgets {core_clk 3.3 dma_clk 5.0 ring_clk 18.0}

# Clock of each signal port, as the interface assigns them
# scan_en and scan_mode reach registers of every clock, and are timed to
# each clock in turn. Clocks and resets are not timed here.
set port_clocks {
  {^vec_} core_clk
  {^dma_(in|out)_} dma_clk
  {^ring_(in|out)_} ring_clk
  {^scan_(in|out)\[[0-7]\]$} core_clk
  {^scan_(in|out)\[8\]$} dma_clk
  {^scan_(in|out)\[9\]$} ring_clk
  {^scan_(en|mode)$} {core_clk dma_clk ring_clk}
}
set unclocked {core_clk dma_clk ring_clk core_rst_n dma_rst_n ring_rst_n}

# Drivers and loads of each point
# The clock ports are left undriven, as in the chip, whose clock tree drives
# them, and as in the views, which set no driving cell. A driver there would
# see the model's lumped pin in place of the block's port wire and move
# every output of its clock.
set points {
  limits {driver sg13g2_buf_4 load 0.020}
  weak {driver sg13g2_buf_1 load 0.100}
}

# Read the block flat, or its model inside the harness
# The SRAMs have no fast view at -40 C, so their -55 C view stands in, as
# it did when the models were written.
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
if {$side in {block own view}} {
  set sram_corner [string map {m40C m55C} $corner]
  foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram/lib/${cell}_$sram_corner.lib
  }
  read_verilog $views/vmem.v
  link_design vmem
} elseif {$side eq "model"} {
  read_liberty $views/vmem_$corner.lib
  read_verilog $::env(MODEL_HARNESS)
  link_design vmem_harness
} else {
  error "model timing: MODEL_SIDE is $side, not block, model, own or view"
}

# Read the parasitics and the constraints
# The block's own constraints place their port budgets after the clock
# tree, which the arrival procedure learns from the flow's variable. It reads
# the arrivals as it runs, so the wires must be read first.
if {$side ne "model"} {
  read_spef $views/vmem_$corner.spef
}
if {$side eq "own"} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Sort the ports by clock
set signals {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $unclocked} {
    continue
  }
  set clocks {}
  foreach {pattern port_clock} $port_clocks {
    if {[regexp $pattern $name]} {
      set clocks $port_clock
      break
    }
  }
  if {$clocks eq ""} {
    error "model timing: port $name is on no clock"
  }
  lappend signals $name $clocks
}
puts "model timing: $side $corner, [expr {[llength $signals] / 2}] signal ports"

# Worst slack of one port's paths on one clock, for an input with a known
# external delay the delay of its driver on that path, and for an output
# of the block the parts of that path
proc port_slack {name clock delay {external none}} {
  set port [get_ports $name]
  set input [expr {[get_property $port direction] eq "input"}]
  if {$input} {
    set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay]
  } else {
    set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay]
  }
  set worst none
  set drive none
  set parts [lrepeat 5 none]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      if {$input && $external ne "none"} {
        set start [lindex [get_property $path points] 0]
        set drive [format %.6f [expr {[get_property $start arrival] - $external}]]
      }
      if {!$input && $::side eq "block"} {
        set parts [output_parts $path $delay]
      }
    }
  }
  return [list $worst $drive $parts]
}

# Arrivals at an output by edge, none where it has no time
proc port_arrivals {port delay} {
  set arrivals {}
  foreach edge {rise fall} {
    set value [get_property $port arrival_${delay}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return {}
    }
    dict set arrivals $edge $value
  }
  return $arrivals
}

# Parts of an output's path in the block: the clock's arrival at the
# launching register, the time from there to the input of the port's
# driver, the driver's delay, the port wire's delay and the driver's input
# slew
proc output_parts {path delay} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1 || [llength $points] < 2} {
    return [lrepeat 5 none]
  }
  set latency [get_property $clock_pin arrival_${delay}_rise]
  if {[llength $points] > 2} {
    set driver_pin [get_property [lindex $points end-2] pin]
    set driver_in [get_property [lindex $points end-2] arrival]
  } else {
    set driver_pin $clock_pin
    set driver_in $latency
  }
  set driver_out [get_property [lindex $points end-1] arrival]
  set port_arrival [get_property [lindex $points end] arrival]
  return [lmap value [list $latency [expr {$driver_in - $latency}] [expr {$driver_out - $driver_in}] \
    [expr {$port_arrival - $driver_out}] [get_property $driver_pin slew_$delay]] {format %.6f $value}]
}

# Write the worst setup and hold slack of every port
set channel [open $::env(MODEL_OUTPUT) w]
puts $channel [join {port clock check point slack_ns drive_ns wire_pf loads late_ns early_ns unloaded_ns
  latency_ns register_ns stage_ns wire_ns slew_ns} \t]
set no_output [join [lrepeat 8 none] \t]
set written 0

if {$side in {own view}} {
  # Time the ports as the constraints stand
  foreach {name clocks} $signals {
    if {[llength $clocks] > 1} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      set slack [lindex [port_slack $name $clocks $delay] 0]
      puts $channel "$name\t$clocks\t$check\tconstraints\t$slack\tnone\tnone\tnone\t$no_output"
      incr written
    }
  }
} else {
  # Set the same budgets on both sides
  foreach {name clocks} $signals {
    if {[llength $clocks] > 1} {
      continue
    }
    set port [get_ports $name]
    set budget [dict get $budgets $clocks]
    if {[get_property $port direction] eq "input"} {
      set_input_delay -clock $clocks -max $budget $port
      set_input_delay -clock $clocks -min 0.0 $port
    } else {
      set_output_delay -clock $clocks -max $budget $port
      set_output_delay -clock $clocks -min 0.0 $port
    }
  }
  # Measure each input's port net
  # A model holds the net as one pin capacitance, so the wire and the
  # loads on the block's side show how far its driver is apart.
  set signal_inputs {}
  set port_nets {}
  foreach {name clocks} $signals {
    set port [get_ports $name]
    if {[get_property $port direction] ne "input"} {
      continue
    }
    lappend signal_inputs $port
    set net [get_nets -of_objects $port]
    set wire [expr {[$net wire_capacitance [sta::cmd_corner] max] * 1e12}]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    dict set port_nets $name [format "%.5f\t%d" $wire $loads]
  }

  # Time the outputs without a load
  # The model's output tables start at the block's own port net, so these
  # times hold the clock, register and internal paths and the port's
  # driver at its own wire.
  set unloaded {}
  foreach port [all_outputs] {
    dict set unloaded [get_full_name $port] [port_arrivals $port min]
  }

  foreach {point setting} $points {
    # Drive and load the ports
    set_driving_cell -lib_cell [dict get $setting driver] -pin X $signal_inputs
    set_load [dict get $setting load] [all_outputs]

    foreach {name clocks} $signals {
      foreach clock $clocks {
        # Time a port of every clock to each clock alone
        if {[llength $clocks] > 1} {
          set_input_delay -clock $clock -max [dict get $budgets $clock] [get_ports $name]
          set_input_delay -clock $clock -min 0.0 [get_ports $name]
        }
        set net [expr {[dict exists $port_nets $name] ? [dict get $port_nets $name] : "none\tnone"}]
        set late {}
        set early {}
        if {[dict exists $unloaded $name]} {
          set late [port_arrivals [get_ports $name] max]
          set early [port_arrivals [get_ports $name] min]
        }
        foreach {check delay external} [list setup max [dict get $budgets $clock] hold min 0.0] {
          lassign [port_slack $name $clock $delay $external] slack drive parts

          # Give an output's late, early and unloaded times on the edge
          # that sets its slack
          set figures $no_output
          if {$late ne "" && $early ne "" && [dict get $unloaded $name] ne ""} {
            set edge rise
            if {($check eq "setup" && [dict get $late fall] > [dict get $late rise])
                || ($check eq "hold" && [dict get $early fall] < [dict get $early rise])} {
              set edge fall
            }
            set times [list [dict get $late $edge] [dict get $early $edge] [dict get $unloaded $name $edge]]
            set figures [join [concat [lmap value $times {format %.6f $value}] $parts] \t]
          }
          puts $channel "$name\t$clock\t$check\t$point\t$slack\t$drive\t$net\t$figures"
          incr written
        }
        if {[llength $clocks] > 1} {
          unset_input_delay -clock $clock [get_ports $name]
        }
      }
    }
    puts "model timing: $side $corner, point $point timed"
  }
}
close $channel
puts "model timing: $side $corner, $written slacks written to $::env(MODEL_OUTPUT)"
