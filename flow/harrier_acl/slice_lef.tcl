# Run-time copy of the slice's abstract LEF for the top's router. The abstract covers
# each routing layer that the slice uses with one obstruction over the whole block, its
# signal pins too, and the router then finds no access to them (DRT-0073). On each layer
# with signal pins the copy stops the obstruction at the lowest edge of those pins. The
# pins lie in an 84 nm band at the block's edge, outside the slice's own wiring.
# Usage: tclsh slice_lef.tcl IN.lef OUT.lef

lassign $argv in_file out_file
set channel [open $in_file]
set lines [split [read $channel] "\n"]
close $channel

# lowest pin edge on each layer of the signal pins
set pin_bottom {}
set section ""
set layer ""
set signal 1
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set section pin
    set signal 1
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
    set signal 0
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$section eq "pin" && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    if {![dict exists $pin_bottom $layer] || $y1 < [dict get $pin_bottom $layer]} {
      dict set pin_bottom $layer $y1
    }
  }
}
if {![dict size $pin_bottom]} {
  error "no signal pins in $in_file"
}

# obstructions on those layers cut at the pins
set out {}
set section ""
set clipped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$section eq "obs" && [dict exists $pin_bottom $layer] \
      && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x1 y1 x2 y2]} {
    set bottom [dict get $pin_bottom $layer]
    if {$y2 > $bottom} {
      set line "${indent}RECT  $x1 $y1 $x2 $bottom ;"
      incr clipped
    }
  }
  lappend out $line
}
if {!$clipped} {
  error "no obstruction over the pins of $in_file"
}

set channel [open $out_file w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "slice LEF: $clipped obstructions stopped at the pins on [dict keys $pin_bottom]"
