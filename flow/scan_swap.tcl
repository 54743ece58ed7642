# Hooks run inside a procedure, so what the procedures below share is declared global.
global cone_memo

set block [ord::get_db_block]
set db [ord::get_db]

proc signal_pins {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# A cell with one signal input and one signal output passes a clock or a value on unchanged or inverted.
proc is_repeater {master} {
  expr {[llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1}
}

proc is_register {master} {
  expr {[$master isBlock] || ([$master findMTerm CLK] != "NULL" && ![string match ICG* [$master getName]])}
}

proc clock_pin {inst} {
  set iterm [$inst findITerm CLK]
  return [expr {$iterm == "NULL" ? [$inst findITerm clk] : $iterm}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# The clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm [signal_pins $master INPUT]] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock ports of the registers in a net's fan-in cone, through any logic; ports count as none
set cone_memo [dict create]

proc cone_domains {net} {
  global cone_memo
  if {[dict exists $cone_memo $net]} {
    return [dict get $cone_memo $net]
  }
  dict set cone_memo $net {}
  set domains {}
  set driver [driver_of $net]
  if {$driver != "NULL" && ![string match *dbBTerm* $driver]} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      set domains [list [clock_port [clock_pin $inst]]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          lappend domains {*}[cone_domains [$iterm getNet]]
        }
      }
      set domains [lsort -unique $domains]
    }
  }
  dict set cone_memo $net $domains
  return $domains
}

# The register that drives a data pin through buffers and inverters alone, or NULL
proc source_register {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL" || [string match *dbBTerm* $driver]} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      return $inst
    }
    if {![is_repeater $master]} {
      return NULL
    }
    set net [[$inst findITerm [signal_pins $master INPUT]] getNet]
  }
  return NULL
}

# PLAIN FLOPS
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}

# SYNCHRONIZERS
# A first stage samples registers of other clocks alone (a reset_sync output behind its test_mode
# gate, say), and the second stage takes the first through buffers or inverters. The plain stages
# of a reset_sync follow its clear stages the same way. All of these stay plain flops and out of
# the chains, since a scan path would put a second load on a synchronizer stage. Module names serve
# as well where the netlist keeps its hierarchy.
set keep [dict create]
set first_stage [dict create]
set second_stage [dict create]
foreach inst $plain {
  set own [clock_port [$inst findITerm CLK]]
  set sources [cone_domains [[$inst findITerm D] getNet]]
  if {[llength $sources] > 0 && $own ni $sources} {
    dict set first_stage $inst 1
    dict set keep $inst 1
  }
}

set found 1
while {$found} {
  set found 0
  foreach inst $plain {
    set source [source_register [$inst findITerm D]]
    if {[dict exists $keep $inst] || $source == "NULL"} {
      continue
    }
    set behind_clear [expr {[$source findITerm RESETN] != "NULL" || [$source findITerm SETN] != "NULL"}]
    set behind_reset [expr {[dict exists $keep $source] && ![dict exists $first_stage $source] \
      && ![dict exists $second_stage $source]}]
    if {[dict exists $first_stage $source]} {
      dict set second_stage $inst 1
    } elseif {!$behind_clear && !$behind_reset} {
      continue
    }
    dict set keep $inst 1
    set found 1
  }
}

foreach inst $plain {
  set module [$inst getModule]
  while {$module != "NULL" && $module != [$block getTopModule]} {
    if {[$module getName] in {sync_2ff reset_sync}} {
      dict set keep $inst 1
      break
    }
    set parent [$module getModInst]
    set module [expr {$parent == "NULL" ? "NULL" : [$parent getParent]}]
  }
}

# SWAP
# Each flop becomes SDFHx1 of its own threshold voltage and keeps its name. Until the chains are
# stitched, SI shares the D net, so the flop does the same at either level of scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst $plain {
  if {[dict exists $keep $inst]} {
    continue
  }
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  if {$scan_master == "NULL"} {
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL"} {
      [$inst findITerm $pin] disconnect
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SI] connect [[$scan findITerm D] getNet]
  [$scan findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$group != "NULL"} {
    $group addInst $scan
  }
  if {$module != "NULL" && $module != [$block getTopModule]} {
    $module addInst $scan
  }
  incr swapped
}

puts "Scan flops: $swapped swapped, [dict size $keep] synchronizer and reset_sync flops kept plain."
