# Timing ECO on the routed top, on the parasitics that sign-off extracts, at both corners:
# the routed clock tree evened out, spare hold buffers taken off the bus inputs, then
# slew, setup and hold repair; only what changed is placed, routed and filled again.
# The M7 straps over the slices are laid next. Then rounds read the routed result on
# parasitics extracted again, until a reading is clean: the inputs still short of setup,
# the other setup, hold and slew misses are mended there, and their nets routed once
# more. Nothing changes after the last reading but fill.
# The stage's own constraints already hold port delays against a reference pin, which
# OpenSTA cannot replace safely, so the session starts from the project's constraints
# as before the tree and reads them again once the tree and wires are known.
set ::eco_script [info script]
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(TOP_SDC_FILE) $::env(RESULTS_DIR)/5_4_eco.sdc
load_design 5_route.odb 5_4_eco.sdc
source [file join [file dirname [info script]] grt_pre.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]
set block [ord::get_db_block]

# extracted parasitics, read for each corner, and the port budgets from them. The router's
# own extraction read the top's routed setup at SS 17.5 ps better than sign-off (-17.6
# against -35.1 ps, run top_r9), mostly on the long bus wires; with sign-off's
# extraction the ECO's last setup repair ended at -20.9 ps where sign-off read -21.3 ps
# (run top_rE).
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  set spef $::env(RESULTS_DIR)/5_4_$name.spef
  if {[info exists ::env(TOP_ECO_RC_EXE)] && $::env(TOP_ECO_RC_EXE) ne ""} {
    # the parasitics as sign-off extracts them, from a DEF of the database as it stands
    set def $::env(RESULTS_DIR)/5_4_$name.def
    write_def $def
    set ::env(LEF_FILES) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    set ::env(DEF_FILE) $def
    set ::env(SPEF_FILE) $spef
    set ::env(CUT_OHMS) $::env(TOP_ECO_CUT_OHMS)
    exec $::env(TOP_ECO_RC_EXE) -exit -no_splash -no_init \
      [file join [file dirname $::eco_script] .. common signoff_rc.tcl] \
      > $::env(LOG_DIR)/5_4_${name}_rc.log 2>@1
    file delete $def
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  set ::clock_tree_built 1
  source $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  stage_report $name
}
eco_extract eco_start

# The routed clock tree is evened out first. Routing left the key builder's branch up to
# 75 ps behind the other registers (its trunks run round the crowded M6 at the index
# SRAM), for 103.8 ps of spread in the flow's report and 61.6 ps of port-register skew at
# sign-off (run top_r9). Where the router has no command for it, the hook is left unset.
if {[info exists ::env(ROUTED_CLOCK_TCL)] && $::env(ROUTED_CLOCK_TCL) ne ""} {
  set routed_clock_max_skew $::env(TOP_ECO_CLOCK_SKEW)
  source $::env(ROUTED_CLOCK_TCL)
  # Trunks that the hook made take the product rule, and their wires are laid again
  # with it below.
  set plain {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      lappend plain $net
    }
  }
  product_clock_rule {M5 M6 M7}
  set ::eco_ruled {}
  foreach net $plain {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ::eco_ruled $net
    }
  }
  utl::info FLW 982 "eco: [llength $::eco_ruled] clock nets of the evened tree take the rule"
  eco_extract eco_clock
}

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The register tree against the slices. At the tree stage the spine's registers were
# delayed to the slices' mean register arrival, TOP_SLICE_INSERTION behind the slice
# pins, on estimated wires. Routed, the slice pins came 36 ps earlier than estimated
# (250.2 against 286.5 ps) while the registers stayed, and flat timing found the spine's
# registers about 40 ps behind the slices', which cost the bus inputs hold and the
# outputs setup against the mean of all registers (run top_rE). The last delay cell at
# each clock port takes the master of TOP_CLOCK_BALANCE_CELLS that brings its registers
# nearest their target on the extracted wires: clk's to the slice pins' mean plus
# TOP_SLICE_INSERTION, aclk's to clk's mean at the bridge registers.
proc eco_clock_mean {clock pattern macros} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [$pin instance]
    if {![string match $pattern [get_full_name $inst]] || [get_property $inst is_macro] != $macros} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 984 "no clock pins on $clock match $pattern"
  }
  expr {$sum / $count}
}
proc eco_clock_balance {clock target_script} {
  set block [ord::get_db_block]
  set cells [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match ${clock}_delay_* [$inst getName]] ? [$inst getName] : [continue]}}]]
  if {![llength $cells]} {
    return
  }
  set inst [$block findInst [lindex $cells end]]
  set start [$inst getMaster]
  set target [uplevel #0 $target_script]
  set best $start
  set best_gap Inf
  set before [eco_clock_mean $clock * 0]
  foreach name $::env(TOP_CLOCK_BALANCE_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 985 "no master $name"
    }
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
    set gap [expr {abs([eco_clock_mean $clock * 0] - $target)}]
    if {$gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  $inst setDoNotTouch 0
  $inst swapMaster $best
  $inst setDoNotTouch 1
  utl::info FLW 986 [format "eco: %s's registers from %.1f to %.1f ps for %.1f, %s from %s to %s" \
    $clock $before [eco_clock_mean $clock * 0] $target [$inst getName] [$start getName] [$best getName]]
}
eco_clock_balance clk {expr {[eco_clock_mean clk * 1] + $::env(TOP_SLICE_INSERTION)}}
eco_clock_balance aclk {eco_clock_mean clk $::env(TOP_BRIDGE_REGISTERS) 0}

# Hold buffers on the bus inputs that routing left with slack to spare. Hold repair at
# global route, on trunks that ran round crowded M6 with the registers' arrivals spread
# over 209 ps, put up to four buffers (about 100 ps at SS) between each pkt_wr_in port
# and its strip buffer. Routed, the south rank kept 25 to 43 ps of hold slack at both
# corners while sign-off missed setup on those paths by 27.5 ps (run top_r13). On each
# chain, the buffers whose slow-corner delays together stay within the path's worst hold
# slack less TOP_ECO_HOLD_TRIM_MARGIN are taken out (the slow corner's delay bounds the
# fast one's). Hold repair below puts a buffer back wherever one goes short.
proc eco_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc eco_delay {inst} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [eco_pin [$inst findITerm A]] arrival_max_$edge]
    set out [get_property [eco_pin [$inst findITerm Y]] arrival_max_$edge]
    if {[string is double -strict $in] && [string is double -strict $out]} {
      set delay [expr {max($delay, $out - $in)}]
    }
  }
  return $delay
}
proc eco_single_load {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  expr {[llength $loads] == 1 && ![llength [$net getBTerms]] ? [lindex $loads 0] : "NULL"}
}
proc eco_trim_bus_holds {margin} {
  set block [ord::get_db_block]
  set ::eco_trimmed {}
  set removed 0
  set gained 0.0
  foreach term [$block getBTerms] {
    if {![regexp {^pkt_wr_in\[[0-9]+\]$} [$term getName]]} {
      continue
    }
    set port_net [$term getNet]
    set chain {}
    set net $port_net
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![string match hold* [$inst getName]]} {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
    }
    if {![llength $chain] || [llength $loads] != 1 || ![string match bus_in_buffer_* [$inst getName]]} {
      continue
    }
    set flop [eco_single_load [[$inst findITerm Y] getNet]]
    if {$flop eq "NULL"} {
      continue
    }
    set slack [get_property [eco_pin $flop] slack_min]
    if {![string is double -strict $slack]} {
      continue
    }
    set budget [expr {$slack - $margin}]
    # the subset of the chain with the most delay within the budget
    set delays [lmap inst $chain {eco_delay $inst}]
    set best {}
    set best_delay 0.0
    set count [llength $chain]
    for {set mask 1} {$mask < (1 << $count)} {incr mask} {
      set total 0.0
      set picked {}
      for {set i 0} {$i < $count} {incr i} {
        if {$mask & (1 << $i)} {
          set total [expr {$total + [lindex $delays $i]}]
          lappend picked [lindex $chain $i]
        }
      }
      if {$total <= $budget && $total > $best_delay} {
        set best $picked
        set best_delay $total
      }
    }
    # each buffer's loads go to its input net, and its output net goes
    foreach inst $best {
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst} {
          # the strip buffer is held; it keeps its place and master
          set held [$load isDoNotTouch]
          $load setDoNotTouch 0
          $iterm disconnect
          $iterm connect $in_net
          $load setDoNotTouch $held
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
    }
    if {[llength $best]} {
      set gained [expr {$gained + $best_delay}]
      # the nets from the port to the strip buffer are laid again
      set net $port_net
      while {1} {
        lappend ::eco_trimmed $net
        set load [eco_single_load $net]
        if {$load eq "NULL" || ![string match hold* [[$load getInst] getName]]} {
          break
        }
        set net [[[$load getInst] findITerm Y] getNet]
      }
    }
  }
  utl::info FLW 983 [format "eco: %d hold buffers taken off the bus inputs, %.1f ps at SS in all" \
    $removed $gained]
}
eco_trim_bus_holds $::env(TOP_ECO_HOLD_TRIM_MARGIN)

# The top's cells fill little of its rows (9,622 um2 of cells with 130,083 um2 free), so
# the repairs below may spend area for time. At the router's own price the last setup
# repair stopped 7.2 ps short on the header inputs, rating each further step not worth
# its area (commit bef6526). Where the router has no such price, the hook is left unset.
if {[info exists ::env(REPAIR_PRICE_TCL)] && $::env(REPAIR_PRICE_TCL) ne ""} {
  set repair_area_per_period $::env(TOP_ECO_AREA_PER_PERIOD)
  source $::env(REPAIR_PRICE_TCL)
}

# slew and capacitance on the extracted wires first (sign-off read 13 slew misses on the
# routed top of run top_r9, which the repairs before routing had left), then setup, then
# hold
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -verbose
# Buffers at the ports are held against repair, so that each switching port keeps one,
# and the setup repair cannot size them. On the key builder's header inputs a held
# BUFx2 took 110 ps into 12 fF of wire (hdr_key[272], -21.3 ps at sign-off, run
# top_rE). Each port buffer on a path that misses the setup margin takes the master of
# TOP_ECO_PORT_BUFFER_CELLS that gives its output the most slack, and stays held.
proc eco_size_port_buffers {margin masters} {
  set block [ord::get_db_block]
  set sized 0
  foreach inst [$block getInsts] {
    set start [$inst getMaster]
    if {![regexp {^BUF} [$start getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {![llength [[$input getNet] getBTerms]] && ![llength [[$output getNet] getBTerms]]} {
      continue
    }
    set pin [eco_pin $output]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $margin} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set best $start
    set best_slack $slack
    foreach name $masters {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        utl::error FLW 987 "no master $name"
      }
      $inst swapMaster $master
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && $value > $best_slack} {
        set best $master
        set best_slack $value
      }
    }
    $inst swapMaster $best
    $inst setDoNotTouch $held
    if {$best ne $start} {
      incr sized
    }
  }
  utl::info FLW 988 "eco: $sized port buffers sized for setup"
}
eco_size_port_buffers $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_PORT_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
# slew and capacitance once more, since hold buffers load their drivers: after hold
# repair sign-off read 0.571 ns of slew at u_ctrl.u_front.request_wdata[10]/D (run top_rF)
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN)
# Only new and resized cells move: the others are fixed while the repairs are legalized.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
product_padding
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net at a new, resized or moved cell are taken up, so that the router
# lays them again from the incremental global routes.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach list {::eco_ruled ::eco_trimmed} {
  if {[info exists $list]} {
    foreach net [set $list] {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "eco: wires of [dict size $touched] nets taken up"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Input paths once more on the routed wires. The repairs above judge hold on wires
# they estimate for the nets they change, and left up to 93 ps of hold buffers on bus
# inputs that sign-off then read with 76 ps of hold slack and 21.9 ps short of setup
# (pkt_wr_in[969], run top_rH); on the header inputs the hold repair had sized a port
# buffer to a hold cell (input186, 132 ps into 11 fF, hdr_key[266]). On each input of
# TOP_ECO_TRIM_PORTS whose path still misses the setup margin, the buffers in a row
# behind the port are judged on parasitics extracted again: the unheld ones are taken
# off as far as the hold slack after them allows (their delay at the late corner
# against the least hold slack of all corners, less TOP_ECO_HOLD_MARGIN), then each
# held port buffer takes the master of TOP_ECO_PORT_BUFFER_CELLS that gives the most
# setup slack with the hold margin kept.
proc eco_input_chain {term} {
  set chain {}
  set net [$term getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != ([llength $chain] ? 0 : 1)} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}
# A buffer is bypassed by moving its loads to its input net, which can be undone; it is
# taken out once the bypass is kept.
proc eco_bypass {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set moved {}
  foreach iterm [$out_net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in_net
      $load setDoNotTouch $held
      lappend moved $iterm
    }
  }
  return [list $in_net $out_net $moved]
}
proc eco_restore {record} {
  lassign $record in_net out_net moved
  foreach iterm $moved {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $out_net
    $load setDoNotTouch $held
  }
}
proc eco_slacks {pin} {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]
      || abs($setup) > 1e6 || abs($hold) > 1e6} {
    return {}
  }
  return [list $setup $hold]
}
proc eco_trim_input_paths {margin hold_margin pattern masters shrink_masters} {
  set block [ord::get_db_block]
  set ::eco_end_nets {}
  set removed 0
  set sized 0
  set shrunk 0
  set paths 0
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || ![regexp $pattern [$term getName]]} {
      continue
    }
    set chain [eco_input_chain $term]
    if {![llength $chain]} {
      continue
    }
    set end_iterm [eco_single_load [[[lindex $chain end] findITerm Y] getNet]]
    if {$end_iterm eq "NULL"} {
      continue
    }
    set end [eco_pin $end_iterm]
    set now [eco_slacks $end]
    if {![llength $now] || [lindex $now 0] >= $margin} {
      continue
    }
    incr paths
    # Each change is timed at the path's end and kept only if setup gains and hold keeps
    # its margin: the held port buffers are sized, the unheld buffers bypassed, the
    # slowest first, those left take a faster master of TOP_ECO_TRIM_BUFFER_CELLS, and
    # the port buffers are sized again. A hold buffer that the hold slack cannot spare
    # whole may still spare part of its delay: pkt_wr_in[777] kept a 47 ps HB2xp67 and
    # missed setup by 3.2 ps at sign-off (commit 99d53d5).
    foreach step {size bypass shrink size} {
      set chain [eco_input_chain $term]
      if {$step eq "shrink"} {
        foreach inst $chain {
          if {[$inst isDoNotTouch]} {
            continue
          }
          set start [$inst getMaster]
          set best $start
          foreach name $shrink_masters {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
              utl::error FLW 987 "no master $name"
            }
            $inst swapMaster $master
            set value [eco_slacks $end]
            if {[llength $value] && [lindex $value 0] > [lindex $now 0]
                && [lindex $value 1] >= $hold_margin} {
              set best $master
              set now $value
            }
          }
          $inst swapMaster $best
          if {$best ne $start} {
            incr shrunk
          }
        }
      } elseif {$step eq "size"} {
        foreach inst $chain {
          if {![$inst isDoNotTouch]} {
            continue
          }
          set start [$inst getMaster]
          set best $start
          $inst setDoNotTouch 0
          foreach name $masters {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
              utl::error FLW 987 "no master $name"
            }
            $inst swapMaster $master
            set value [eco_slacks $end]
            if {[llength $value] && [lindex $value 0] > [lindex $now 0]
                && [lindex $value 1] >= $hold_margin} {
              set best $master
              set now $value
            }
          }
          $inst swapMaster $best
          $inst setDoNotTouch 1
          if {$best ne $start} {
            incr sized
          }
        }
      } else {
        set free [lmap inst $chain {expr {[$inst isDoNotTouch] ? [continue] : [list [eco_delay $inst] $inst]}}]
        foreach pair [lsort -real -decreasing -index 0 $free] {
          set inst [lindex $pair 1]
          set record [eco_bypass $inst]
          set value [eco_slacks $end]
          if {[llength $value] && [lindex $value 0] > [lindex $now 0]
              && [lindex $value 1] >= $hold_margin} {
            set now $value
            lappend ::eco_end_nets [[lindex $record 0] getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy [lindex $record 1]
            incr removed
          } else {
            eco_restore $record
          }
        }
      }
    }
  }
  utl::info FLW 989 "eco: $paths input paths short of setup on the routed wires: $removed buffers taken off, $shrunk given faster masters, $sized port buffers sized"
}
# Slew on extracted wires: each driver of a pin over the read limit (the slew limit less
# TOP_ECO_SLEW_READ_MARGIN percent) is sized among buffers or inverters of more strength,
# the smallest that brings its loads under the limit less the repair's margin, as long as
# the hold slack through it keeps the margin. The pins are listed by the timer's own
# check against a design limit set to the read limit for the listing, and set far above
# the views' limits again after it, so that the views' limits hold for the repairs.
proc eco_violating_slew_pins {file} {
  set read_limit [expr {$::env(TOP_ECO_SLEW_LIMIT) * (1.0 - $::env(TOP_ECO_SLEW_READ_MARGIN) / 100.0)}]
  set_max_transition $read_limit [current_design]
  report_check_types -max_slew -violators > $file
  set_max_transition 1e6 [current_design]
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}
proc eco_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [eco_pin $iterm]
    if {$pin eq ""} {
      continue
    }
    set value [get_property $pin slew_max]
    if {[string is double -strict $value] && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}
proc eco_size_slew_drivers {limit margin hold_margin buffers inverters file} {
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  set block [ord::get_db_block]
  set done {}
  set sized 0
  set split 0
  set relaid 0
  set left 0
  # the pins over the limit itself are listed; their nets' drivers are sized to the target
  foreach pin_name [eco_violating_slew_pins $file] {
    set cut [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::warn FLW 992 "eco: no instance for slew pin $pin_name"
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || [dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set inst [$driver getInst]
    set start [$inst getMaster]
    # A net that the router laid far round is laid again first: split beside its driver,
    # the net into load_slew31614 crossed the index SRAM on a wire that left 393 ps of
    # slew behind a BUFx12f.
    if {[eco_detoured $net $::env(TOP_ECO_DETOUR_RATIO) $::env(TOP_ECO_DETOUR_LEAST)] ne ""} {
      utl::info FLW 966 "eco: slew at $pin_name, [$net getName] laid round, [eco_detoured $net \
        $::env(TOP_ECO_DETOUR_RATIO) $::env(TOP_ECO_DETOUR_LEAST)]"
      lappend ::eco_end_nets [$net getName]
      incr relaid
      continue
    }
    set kind [expr {[regexp {^(BUF|HB)} [$start getName]] ? $buffers : ([regexp {^INV} [$start getName]] ? $inverters : {})}]
    if {![llength $kind] && [regexp {^(.+?)x[0-9p]+f?_(ASAP7_75t)_(R|L|SL)$} [$start getName] -> base kit]} {
      # a logic cell: its other sizes and Vt flavours, smallest and slowest first
      set found {}
      foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
          set name [$master getName]
          if {[regexp "^[string map {[ \\[ ] \\]} $base]x\[0-9p\]+f?_${kit}_(R|L|SL)\$" $name -> vt]
              && $name ne [$start getName]} {
            lappend found [list [$master getWidth] [lsearch {R L SL} $vt] $name]
          }
        }
      }
      set kind [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
    }
    if {![llength $kind] || [$inst isDoNotTouch]} {
      utl::warn FLW 993 "eco: slew at $pin_name, driver [$inst getName] ([$start getName]) is not sized"
      incr left
      continue
    }
    # A hold buffer keeps its delay, and its net is split instead: sized up on the
    # parasitics read at the time, load_slew16281 (HB1xp67) left the scan input of
    # u_bus_north.q[2] 0.8 ps short of hold once routed, and the hold repair sized it down
    # again in the next round.
    if {[regexp {^HB} [$start getName]]} {
      set kind {}
    }
    set best $start
    foreach master_name $kind {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 987 "no master $master_name"
      }
      $inst swapMaster $master
      set hold [get_property [eco_pin $driver] slack_min]
      if {[eco_net_slew $net] <= $target && [string is double -strict $hold] && $hold >= $hold_margin} {
        set best $master
        break
      }
    }
    $inst swapMaster $best
    if {$best ne $start} {
      incr sized
    } elseif {[eco_split_slew_net $net $driver $target $hold_margin $buffers]} {
      incr split
    } else {
      utl::warn FLW 993 "eco: slew at $pin_name, driver [$inst getName] ([$start getName]) finds no master"
      incr left
    }
  }
  utl::info FLW 991 "eco: $sized drivers sized, $split nets split and $relaid laid again for slew on the extracted wires, $left left"
}
# A net whose driver finds no master gets a buffer halfway between the driver and the
# loads over the target, the weakest of the buffers that brings both nets under it with
# the hold margin kept and no setup slack lost below the margin. The scan input of
# u_bus_north.q[2] ran 108 um from a hold buffer (load_slew16281, HB1xp67), which hold
# would not let grow, and an AO32x2 drove the front end's w_data[24] at 0.320 ns with no
# larger size (commit 99d53d5).
proc eco_split_slew_net {net driver target hold_margin buffers} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set value [get_property [eco_pin $iterm] slew_max]
      if {[string is double -strict $value] && $value > $target} {
        lappend loads $iterm
      }
    }
  }
  if {![llength $loads]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  # a buffer of an earlier split is sized, never split again
  if {![llength $loads] || [llength [$net getBTerms]] || [string match eco_slew* [[$driver getInst] getName]]} {
    return 0
  }
  set dbu [$block getDbUnitsPerMicron]
  set load_x 0.0
  set load_y 0.0
  foreach iterm $loads {
    set box [$iterm getBBox]
    set load_x [expr {$load_x + [$box xCenter] / double([llength $loads])}]
    set load_y [expr {$load_y + [$box yCenter] / double([llength $loads])}]
  }
  # Halfway, or the point nearest it along the way that no macro covers, or else beside
  # the driver: the legalizer moves a buffer off a macro to where the routed wire no
  # longer suits it. The front end's w_data[24] crosses the index SRAM.
  set box [$driver getBBox]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set margin [expr {2 * $dbu}]
  set x ""
  foreach share {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9 0.0} {
    set px [expr {[$box xCenter] + $share * ($load_x - [$box xCenter])}]
    set py [expr {[$box yCenter] + $share * ($load_y - [$box yCenter])}]
    set covered 0
    foreach macro $macros {
      if {$px > [$macro xMin] - $margin && $px < [$macro xMax] + $margin
          && $py > [$macro yMin] - $margin && $py < [$macro yMax] + $margin} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      set x [expr {$px / $dbu}]
      set y [expr {$py / $dbu}]
      break
    }
  }
  if {$x eq ""} {
    return 0
  }
  set setup_before [get_property [eco_pin $driver] slack_max]
  set setup_floor [expr {[string is double -strict $setup_before]
                         ? min($setup_before, $::env(TOP_ECO_SETUP_MARGIN)) : $::env(TOP_ECO_SETUP_MARGIN)}]
  set pins [lmap iterm $loads {eco_pin $iterm}]
  # the insertion takes up the net's wire, which is laid again whether the buffer stays
  # or not
  lappend ::eco_end_nets [$net getName]
  foreach name $buffers {
    set made [insert_buffer -buffer_cell $name -load_pins $pins -location [list $x $y] \
      -buffer_name eco_slew -net_name eco_slew_net]
    set buffer [$block findInst [get_full_name $made]]
    set out_net [[$buffer findITerm Y] getNet]
    # The net keeps its extracted parasitics, the whole wire to the old loads, until
    # both nets are estimated from the placement.
    est::estimate_parasitic_net [get_nets [$net getName]]
    est::estimate_parasitic_net [get_nets [$out_net getName]]
    set hold [get_property [eco_pin $driver] slack_min]
    set setup [get_property [eco_pin $driver] slack_max]
    if {[eco_net_slew $net] <= $target && [eco_net_slew $out_net] <= $target
        && [string is double -strict $hold] && $hold >= $hold_margin
        && [string is double -strict $setup] && $setup >= $setup_floor} {
      lappend ::eco_end_nets [$out_net getName]
      utl::info FLW 999 "eco: [$net getName] split by [$buffer getName] ($name)"
      return 1
    }
    foreach iterm $loads {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $load setDoNotTouch $held
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
  }
  return 0
}
# A routed net's length against the span of its pins, if it is longer than ratio times
# the span plus least (um)
proc eco_detoured {net ratio least} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$net getWire] eq "NULL"} {
    return ""
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set length [expr {[[$net getWire] getLength] / double($dbu)}]
  if {$length > $ratio * $span + $least} {
    return [format "%.1f um for %.1f" $length $span]
  }
  return ""
}
# Nets that the router laid far round on paths still short of setup are taken up and
# laid again. The header input hdr_valid reached the ready logic and the engine behind a
# wire of 158 um on M6 and M7 between two buffers 40 um apart, where those paths missed
# setup by up to 10.9 ps (commit bef6526).
proc eco_detoured_nets {margin ratio least} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} {
        continue
      }
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net eq "NULL" || [dict exists $found [$net getName]] || [$net getWire] eq "NULL"} {
        continue
      }
      set text [eco_detoured $net $ratio $least]
      if {$text ne ""} {
        dict set found [$net getName] $text
      }
    }
  }
  dict for {name text} $found {
    utl::info FLW 994 "eco: $name laid round, $text"
    lappend ::eco_end_nets $name
  }
  return [dict size $found]
}

# The design as it stands, read on the parasitics just extracted: the worst setup slack
# of the slow corner, the worst hold slack of all corners, and the pins over the slew
# read limit (with scan enable free, as for the slew repair). A reading is clean when
# setup and hold keep TOP_ECO_END_SETUP_MARGIN and TOP_ECO_END_HOLD_MARGIN and no pin is
# listed.
proc eco_reading {name} {
  set setup Inf
  set hold Inf
  foreach scene [sta::scenes] {
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    if {[$scene name] eq "slow"} {
      set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    }
  }
  if {$setup eq "Inf"} {
    utl::error FLW 995 "eco: no slow corner to read setup at"
  }
  unset_case_analysis [get_ports scan_en]
  set slew [eco_violating_slew_pins $::env(REPORTS_DIR)/5_4_${name}_slew.rpt]
  set_case_analysis 0 [get_ports scan_en]
  set clean [expr {$setup >= $::env(TOP_ECO_END_SETUP_MARGIN) && $hold >= $::env(TOP_ECO_END_HOLD_MARGIN)
                   && ![llength $slew]}]
  utl::info FLW 996 [format "eco: reading %s: setup %.1f ps at the slow corner, hold %.1f ps,\
 %d pins over the slew read limit, %s" $name $setup $hold [llength $slew] \
    [expr {$clean ? "clean" : "not clean"}]]
  foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 \
                  -slack_max $::env(TOP_ECO_END_SETUP_MARGIN)] {
    utl::info FLW 997 [format "eco: reading %s: setup %.1f ps at %s" $name \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return $clean
}

# M7 straps over the slices, where the routed wires leave their tracks free. They are
# laid before the last rounds, so that each reading below sees their coupling to the
# wires beside them: laid after the last reading, they added about 1.5 fF to each bus
# wire over the slices, and sign-off read the bus inputs 3.7 ps worse than the ECO's
# last reading (-3.2 against +0.5 ps, commit 99d53d5).
source [file join [file dirname [info script]] slice_straps.tcl]

# Rounds on the routed wires. Each round extracts the parasitics as sign-off does and
# reads the design; a clean reading ends the ECO, and otherwise the round repairs what it
# reads and routes the nets it changed, which moves a few neighbours, so that the next
# round reads them anew. Nothing changes after the last reading: sign-off read slew
# misses on two nets that the last hold repair had laid again (commit 99d53d5). The
# first rounds also repair hold with its margin and lay detoured nets again; the later
# ones repair only the ends that miss hold. A reading that is not clean after
# TOP_ECO_END_ROUNDS rounds of repair is left as it is, with a warning.
set round 0
while {[info exists ::env(TOP_ECO_TRIM_PORTS)] && $::env(TOP_ECO_TRIM_PORTS) ne ""} {
  incr round
  eco_extract eco_routed_$round
  if {[eco_reading eco_routed_$round]} {
    break
  }
  if {$round > $::env(TOP_ECO_END_ROUNDS)} {
    utl::warn FLW 998 "eco: the reading after $::env(TOP_ECO_END_ROUNDS) rounds is not clean"
    break
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  eco_trim_input_paths $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_TRIM_HOLD_MARGIN) \
    $::env(TOP_ECO_TRIM_PORTS) $::env(TOP_ECO_PORT_BUFFER_CELLS) $::env(TOP_ECO_TRIM_BUFFER_CELLS)
  # The other paths short of setup on these wires (sign-off read the reset into the
  # third slice at -12.8 ps behind a row of nine buffers that the earlier repair
  # strung, run so_end2). The repair takes up the wires of every net that it tries,
  # kept or not: aimed at the ECO's margin, it tried and took back changes on output
  # paths 3 ps inside that margin in every round, and 116 nets were laid again each
  # time, so that it aims only at the reading's margin here.
  repair_timing -setup -setup_margin $::env(TOP_ECO_END_SETUP_MARGIN) -verbose
  # Hold once more on these wires: the rounds' changes to the input paths left hold
  # misses at FF that no later step read (u_key.header_0[225] at -6.8 ps and the scan
  # input of u_bus_north.q[2] at -5.1 ps, commit bef6526). The hold repair judges the
  # nets it changes on estimates and put up to 74 ps of hold buffers on bus inputs
  # with 45 ps of hold slack once routed, so the later rounds leave the detours alone
  # and repair only the ends that miss: with a margin in hand everywhere, the repair put
  # 41 hold buffers in for one end 0.8 ps short, and the 87 nets laid again moved bus
  # inputs 4.7 ps short of setup at sign-off (commit bef6526).
  if {$round <= $::env(TOP_ECO_END_HOLD_ROUNDS)} {
    eco_detoured_nets $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_DETOUR_RATIO) \
      $::env(TOP_ECO_DETOUR_LEAST)
    repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
  } else {
    repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -hold_missed_only -verbose
  }
  # Slew last, on the routed wires. The repair of slew above judges the wires it
  # changes on estimates, and sign-off read 14 misses on the routed top (run top_rH:
  # _42256_/A2 at 0.376 ns behind a BUFx2 on a long wire, the scan enable's loads
  # behind another, against 0.32); the same timer on these parasitics reads each of
  # them. The scan enable is held at 0 in the functional constraints, and in this
  # session its loads then drop out of the slew report (10 of sign-off's misses were
  # on them, run so_end3), so the hold is lifted for the repair.
  unset_case_analysis [get_ports scan_en]
  eco_size_slew_drivers $::env(TOP_ECO_SLEW_LIMIT) $::env(TOP_ECO_SLEW_MARGIN) \
    $::env(TOP_ECO_HOLD_MARGIN) $::env(TOP_ECO_SLEW_BUFFERS) $::env(TOP_ECO_SLEW_INVERTERS) \
    $::env(REPORTS_DIR)/5_4_eco_slew.rpt
  set_case_analysis 0 [get_ports scan_en]
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  product_padding
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set touched {}
  foreach name $::eco_end_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 980 "eco: wires of [dict size $touched] nets taken up"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_end${round}_drc.rpt -verbose 1
}

# Fill and the supply connections change no signal wire and no cell that the reading
# timed.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 981 "eco: database written"
