# The fifth ECO round's lists for flat timing (flow/eco5_flat_sizes.txt, flow/eco5_flat_layers.txt),
# resolved on the round's source database into the instances of that layout.
#
# The repeaters, hold buffers and resized cells that the flow places take names from counters
# (place*, wire*, hold*, rebuffer*), and their count depends on the layout: the lane's clock tree
# stage does not repeat exactly, so neither do the lane's views nor the top built on them. The
# lists therefore name no such cell. Each entry names a pin that synthesis of the frozen RTL
# gives every layout (a port, a lane's pin or a pin of a synthesized cell), and the repeaters
# (buffers and inverters) next to it that the entry acts on:
#
#   after  PIN LEVELS ACTION   the repeaters fed from the driver PIN through repeaters alone,
#                              LEVELS deep (a number, or all)
#   before PIN LEVELS ACTION   the repeaters in front of the load PIN, LEVELS back from it
#
# ACTION is a master in flow/eco5_flat_sizes.txt (the cells are resized to it) and a layer range
# in flow/eco5_flat_layers.txt (the nets that the cells drive are routed on it). A resize only
# makes a cell faster: a cell of another kind (an inverter for a buffer), of a larger drive or of a
# faster threshold voltage than the master is left as it is, and the line says so. An entry
# that finds no repeater is written to the log and changes nothing. A pin that is not in the
# design, or a line that does not parse, stops the stage.
#
# Environment: OUT, ECO_SOURCE (the round's source checkpoint), ECO_FLAT_SIZES and
# ECO_FLAT_LAYERS (the lists, each may be empty), ECO_RESOLVED (the prefix of the files written:
# PREFIX_sizes.txt, lines of instance and master, and PREFIX_layers.txt, lines of instance and
# layer range, the formats that flow/eco_edges.tcl reads).
source flow/setup.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_source [setting ECO_SOURCE eco4]
set resolved [setting ECO_RESOLVED $out/eco5_flat]
read_db $out/$eco_source.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|INV)x} [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the net of an anchor pin, checked to be a driver (after) or a load (before)
proc anchor_net {side name where} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco_anchors: $where: no port $name"
    }
    set driver [expr {[$bterm getIoType] eq "INPUT"}]
    set net [$bterm getNet]
  } else {
    # The database keeps an instance name's brackets escaped.
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco_anchors: $where: no instance [string range $name 0 [expr {$slash - 1}]]"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "eco_anchors: $where: no pin $name"
    }
    set driver [$iterm isOutputSignal]
    set net [$iterm getNet]
  }
  if {$side eq "after" && !$driver} {
    error "eco_anchors: $where: $name drives no net (after takes a driver)"
  }
  if {$side eq "before" && $driver} {
    error "eco_anchors: $where: $name is a driver (before takes a load)"
  }
  if {$net eq "NULL"} {
    error "eco_anchors: $where: $name is on no net"
  }
  return $net
}

# the repeaters of an entry, nearest the anchor first
proc select_repeaters {side net levels} {
  set found {}
  set seen [dict create]
  if {$side eq "after"} {
    set frontier [list $net]
    for {set level 1} {[llength $frontier] && ($levels eq "all" || $level <= $levels) && $level <= 64} {incr level} {
      set next {}
      foreach current $frontier {
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || ![is_repeater $inst] || [dict exists $seen [$inst getName]]} {
            continue
          }
          dict set seen [$inst getName] 1
          lappend found $inst
          set out_net [[signal_iterm $inst 1] getNet]
          if {$out_net ne "NULL"} {
            lappend next $out_net
          }
        }
      }
      set frontier $next
    }
  } else {
    for {set level 1} {($levels eq "all" || $level <= $levels) && $level <= 64} {incr level} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![is_repeater $driver] || [dict exists $seen [$driver getName]]} {
        break
      }
      dict set seen [$driver getName] 1
      lappend found $driver
      set net [[signal_iterm $driver 0] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  return $found
}

# drive and threshold voltage of a buffer or inverter master, for the resize rule
proc master_speed {name} {
  if {![regexp {^(BUF|INV)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(R|L|SL)$} $name -> kind whole fraction vt]} {
    return {}
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
  return [list $kind $drive [dict get {R 0 L 1 SL 2} $vt]]
}

proc read_entries {file kind} {
  set entries {}
  if {$file eq ""} {
    return $entries
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set number 0
  foreach line $lines {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    set where "$file:$number"
    if {[llength $line] != 4} {
      error "eco_anchors: $where: not a side, a pin, a depth and $kind: $line"
    }
    lassign $line side pin levels action
    if {$side ni {after before}} {
      error "eco_anchors: $where: $side is neither after nor before"
    }
    if {$levels ne "all" && (![string is integer -strict $levels] || $levels < 1)} {
      error "eco_anchors: $where: $levels is no depth"
    }
    lappend entries [list $where $side $pin $levels $action]
  }
  return $entries
}

# sizes
set sizes [dict create]
foreach entry [read_entries [setting ECO_FLAT_SIZES ""] "a master"] {
  lassign $entry where side pin levels master
  set wanted [master_speed $master]
  if {![llength $wanted] || [[ord::get_db] findMaster $master] eq "NULL"} {
    error "eco_anchors: $where: no buffer or inverter $master"
  }
  set cells [select_repeaters $side [anchor_net $side $pin $where] $levels]
  if {![llength $cells]} {
    puts "eco_anchors: sizes: $side $pin: no repeater, nothing to resize"
    continue
  }
  foreach inst $cells {
    set name [$inst getName]
    set current [[$inst getMaster] getName]
    set have [master_speed $current]
    if {$current eq $master} {
      puts "eco_anchors: sizes: $side $pin: $name is $master already"
    } elseif {![llength $have] || [lindex $have 0] ne [lindex $wanted 0]
              || [lindex $have 1] > [lindex $wanted 1] || [lindex $have 2] > [lindex $wanted 2]} {
      puts "eco_anchors: sizes: $side $pin: $name ($current) left, $master is not faster"
    } else {
      dict set sizes $name $master
      puts "eco_anchors: sizes: $side $pin: $name $current -> $master"
    }
  }
}

# layers
set layers [dict create]
foreach entry [read_entries [setting ECO_FLAT_LAYERS ""] "a layer range"] {
  lassign $entry where side pin levels range
  if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $range -> low high]
      || [$tech findLayer $low] eq "NULL" || [$tech findLayer $high] eq "NULL"} {
    error "eco_anchors: $where: no layer range $range"
  }
  set cells [select_repeaters $side [anchor_net $side $pin $where] $levels]
  if {![llength $cells]} {
    puts "eco_anchors: layers: $side $pin: no repeater, no net to route again"
    continue
  }
  foreach inst $cells {
    dict set layers [$inst getName] $range
  }
  puts "eco_anchors: layers: $side $pin: [llength $cells] nets, from [join [lmap inst $cells {$inst getName}] {, }]"
}

set channel [open ${resolved}_sizes.txt w]
puts $channel "# written by flow/eco_anchors.tcl from [setting ECO_FLAT_SIZES none] on $eco_source"
dict for {name master} $sizes {
  puts $channel "$name $master"
}
close $channel
set channel [open ${resolved}_layers.txt w]
puts $channel "# written by flow/eco_anchors.tcl from [setting ECO_FLAT_LAYERS none] on $eco_source"
dict for {name range} $layers {
  puts $channel "$name $range"
}
close $channel
puts "eco_anchors: [dict size $sizes] cells to resize, [dict size $layers] nets to route on a layer range, on $eco_source"
