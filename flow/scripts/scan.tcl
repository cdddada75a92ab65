# ============================================================================
# scan.tcl : scan flops and clock gate test enables
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 5_pdn

set scan_en [[[block] findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_en has no net"
}

# ----------------------------------------------------------------------------
# Flops to scan flops
# ----------------------------------------------------------------------------

# scan_replace crashes on this kit, and a master swap refuses cells with
# more pins, so each DFFHQNx<n> is rebuilt as the SDFHx<n> of its own Vt
# under its own name. Both have QN, so no logic changes. The scan input
# stays open until the chains are stitched after placement.
proc replace_with_scan_flop {inst scan_master scan_en} {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_flop [odb::dbInst_create [block] $scan_master "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
}

set swapped 0
set kept    {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "[$inst getName]: no SDFHx${drive}_ASAP7_75t_$vt for $master"
  }
  replace_with_scan_flop $inst $scan_master $scan_en
  incr swapped
}
puts "scan flops: $swapped swapped, [llength $kept] kept off the chains"
foreach name $kept {
  puts "  kept $name"
}

# Every flop left as a plain flop must be one of the listed exclusions.
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && ![scan_excluded [$inst getName]]} {
    error "[$inst getName] ($master) is neither a scan flop nor excluded"
  }
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Inferred gates come out of synthesis with SE tied low. The mux's own gates
# keep theirs tied, so scan_en can never open two mux inputs at once.
set joined 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match u_clock_mux/* [$inst getName]]} {
    continue
  }
  set se  [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_en} {
    continue
  }
  set constant 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set constant 1
      }
    }
  }
  if {$net ne "NULL" && !$constant} {
    error "[$inst getName]/SE is driven by logic, not tied"
  }
  $se disconnect
  $se connect $scan_en
  incr joined
}
puts "clock gates: $joined test enables joined to scan_en"

remove_idle_ties

save_stage 6_scan
