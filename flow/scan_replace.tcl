set block [ord::get_db_block]
set db [ord::get_db]

# scan twin of each flip-flop that synthesis uses
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Follows a net up through buffers and inverters and returns the port that drives it, or nothing.
proc clock_source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [signal_pins [$driver getMaster] INPUT]
    if {[llength $inputs] != 1 || [llength [signal_pins [$driver getMaster] OUTPUT]] != 1} {
      return ""
    }
    set net [[$driver findITerm [lindex $inputs 0]] getNet]
  }
  return ""
}

# Follows a net up through buffers and inverters, and returns the furthest net of the same polarity.
proc buffer_root {net} {
  set root $net
  set inverted 0
  while {true} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $root
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
    if {!$inverted} {
      set root $net
    }
  }
}

# The scan enable comes from the scan clock generator: a net of that name, else the test enable that the
# clock gates share (tied ones aside), taken ahead of the buffers and inverter pairs that repair put in.
set enable_name $::env(SCAN_ENABLE_NET)
set enable_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name eq $enable_name || [string match *.$enable_name $name] || [string match */$enable_name $name]} {
    lappend enable_nets $net
  }
}
if {[llength $enable_nets] == 0} {
  foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {![string match *lgcp* [[$inst getMaster] getName]] || $test_enable eq "NULL" || [$test_enable getNet] eq "NULL"} {
      continue
    }
    set root [buffer_root [$test_enable getNet]]
    set tied 0
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      lappend enable_nets $root
    }
  }
  set enable_nets [lsort -unique $enable_nets]
}
if {[llength $enable_nets] != 1} {
  utl::error FLW 20 "[llength $enable_nets] nets match the scan enable $enable_name, expected one: [lmap net $enable_nets {$net getName}]"
}
set enable_net [lindex $enable_nets 0]
utl::info FLW 21 "scan enable net [$enable_net getName]"

# swap every flip-flop but those of the scan clock generator
set replaced 0
set generator 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  if {[clock_source_port [[$inst findITerm CLK] getNet]] eq $::env(SCAN_CLOCK_PORT)} {
    incr generator
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block ${name}_scan_q]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster [dict get $scan_twins $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  # scan data loops back from the flop's own output until the chains are stitched after placement
  [$scan_inst findITerm SCD] connect [dict get $connections Q]
  incr replaced
}

utl::info FLW 22 "$replaced flip-flops swapped for scan flip-flops, $generator left in the scan clock generator"

# latches and flip-flops without a twin stay out of the chains
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dl|df)} $master_name] && ![dict exists $scan_twins $master_name]} {
    lappend others [$inst getName]
  }
}
if {[llength $others] > 0} {
  utl::warn FLW 23 "[llength $others] sequential cells have no scan twin and stay out of the chains: [lrange $others 0 9]"
}
