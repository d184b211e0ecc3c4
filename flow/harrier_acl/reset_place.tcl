# Reset synchronizers next to their pins. rst_n and aresetn each reach the first stage of
# a synchronizer in both clock domains, under a bound that the placer does not see, so both
# stages of every one of them are put in the rows at the pin before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc first_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm QN] ne "NULL"} {
      lappend flops $inst
    } elseif {[llength [$inst getITerms]] <= 4} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend flops {*}[first_flops [$out getNet]]
        }
      }
    }
  }
  return $flops
}

set moved 0
foreach port $::env(TOP_RESET_PORTS) {
  set term [$block findBTerm $port]
  set pin [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {[$pin xMax] + round(4.0 * $dbu)}]
  foreach flop [first_flops [$term getNet]] {
    set stages [list $flop]
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend stages $load
      }
    }
    foreach stage $stages {
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      set x [expr {$x + [[$stage getMaster] getWidth] + round(0.5 * $dbu)}]
      incr moved
    }
  }
}
utl::info FLW 962 "resets: $moved synchronizer flops placed at their pins"
