# ============================================================================
# compare_lef.tcl : partition LEF pins and outline against release 1.0
# ============================================================================

# The ECO keeps the partition's pins and outline, so the new abstract must
# give the same SIZE and, for every pin, the same direction and shapes.
# Obstructions may differ.

proc lef_outline {file} {
  set in [open $file]
  set size ""
  set pins [dict create]
  set pin ""
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$pin eq "" && [regexp {^SIZE\s+(.*);} $line -> value]} {
      set size [string trim $value]
    } elseif {[regexp {^PIN\s+(\S+)} $line -> name]} {
      set pin $name
      dict set pins $pin ""
    } elseif {$pin ne "" && $line eq "END $pin"} {
      set pin ""
    } elseif {$pin ne ""} {
      dict append pins $pin "$line "
    }
  }
  close $in
  return [list $size $pins]
}

lassign [lef_outline $::env(RELEASE_LEF)] release_size release_pins
lassign [lef_outline [file join $::env(BUILD) views cdp_channel.lef]] eco_size eco_pins

set faults {}
if {$release_size eq "" || $release_size ne $eco_size} {
  lappend faults "outline $eco_size against $release_size"
}
if {[dict size $release_pins] == 0} {
  lappend faults "no pins read from $::env(RELEASE_LEF)"
}
dict for {name body} $release_pins {
  if {![dict exists $eco_pins $name]} {
    lappend faults "pin $name missing"
  } elseif {[dict get $eco_pins $name] ne $body} {
    lappend faults "pin $name differs"
  }
}
dict for {name body} $eco_pins {
  if {![dict exists $release_pins $name]} {
    lappend faults "pin $name added"
  }
}

puts "LEF outline $eco_size, [dict size $eco_pins] pins against [dict size $release_pins] in release 1.0"
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "partition LEF differs from release 1.0 in [llength $faults] places"
}
puts "LEF pins and outline match release 1.0"
