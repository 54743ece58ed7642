# Hooks run inside a procedure, so what the procedures below share is declared global.
global block arrival_step

set block [ord::get_db_block]

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so most links joined flops on different
# leaves and needed hold buffers in shift. Each chain keeps its flops and its ports, and is ordered again:
# the flops of one leaf net follow each other, and the leaves follow each other by clock arrival and
# nearest centre, starting at the scan input. Links inside a leaf see no skew, so only the joins between
# leaves can need hold repair.

proc centre_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_plain_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Input pins behind a net through plain buffers, and the buffers passed on the way
proc loads_behind {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_plain_buffer $inst] && [[$inst getMaster] findMTerm CLK] == "NULL"} {
      lassign [loads_behind [[$inst findITerm Y] getNet]] inner inner_buffers
      lappend loads {*}$inner
      lappend buffers $inst {*}$inner_buffers
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc driver_on {net} {
  lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}

proc scan_input_on {net} {
  lassign [loads_behind $net] loads
  set found {}
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] == "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# A chain from its port: the net that feeds the first SI, the flops in order, and the pin that takes the
# last flop's output towards scan_out.
proc trace_chain {chain} {
  global block
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [loads_behind $port_net] loads
  if {[llength $loads] != 1} {
    error "scan_in\[$chain\] reaches [llength $loads] pins."
  }
  set head_net [[lindex $loads 0] getNet]
  set flops {}
  set net $head_net
  while {true} {
    set inputs [scan_input_on $net]
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] > 1} {
      error "Chain $chain: [$net getName] reaches [llength $inputs] scan inputs."
    }
    set inst [[lindex $inputs 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_driver [driver_on $out_net]
  if {$out_driver == "" || ![is_plain_buffer [$out_driver getInst]]} {
    error "scan_out\[$chain\] has no port buffer."
  }
  set tail_pin [[$out_driver getInst] findITerm A]
  set tail_flop [lindex $flops end]
  set driver [driver_on [$tail_pin getNet]]
  while {$driver != "" && [is_plain_buffer [$driver getInst]]} {
    set driver [driver_on [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver == "" || [[$driver getInst] getName] != [$tail_flop getName]} {
    error "Chain $chain: the last flop [$tail_flop getName] does not reach scan_out\[$chain\]."
  }
  return [list $head_net $flops $tail_pin]
}

# Leaves in steps of 10 ps of clock arrival, latest first, so that a join between steps always runs from a
# later clock to an earlier one, which can't miss hold. Inside a step the leaves follow by nearest centre,
# and a join there sees at most one step of skew.
set arrival_step 10.0

proc leaf_order {flops start} {
  global arrival_step
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set steps [dict create]
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre_xy $inst] px py
      incr x $px
      incr y $py
    }
    set arrival [get_property [get_pins "[[lindex $members 0] getName]/CLK"] arrival_max_rise]
    set step [expr {int(floor($arrival / $arrival_step))}]
    dict set steps $step $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }

  set order {}
  set here $start
  foreach step [lsort -integer -decreasing [dict keys $steps]] {
    set centres [dict get $steps $step]
    while {[dict size $centres] > 0} {
      set best ""
      dict for {leaf centre} $centres {
        set d [distance $here $centre]
        if {$best == "" || $d < $best_distance} {
          set best $leaf
          set best_distance $d
        }
      }
      set members [dict get $groups $best]
      dict unset centres $best
      while {[llength $members] > 0} {
        set index 0
        set best_distance -1
        for {set i 0} {$i < [llength $members]} {incr i} {
          set d [distance $here [centre_xy [lindex $members $i]]]
          if {$best_distance < 0 || $d < $best_distance} {
            set index $i
            set best_distance $d
          }
        }
        set inst [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend order $inst
        set here [centre_xy $inst]
      }
    }
  }
  return $order
}

# RESTITCH
estimate_parasitics -placement
set lengths {}
set joins 0
set unused_buffers {}
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_chain $chain] head_net flops tail_pin
  set head_driver [driver_on $head_net]
  set start [centre_xy [$head_driver getInst]]
  set order [leaf_order $flops $start]

  foreach inst $flops {
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    $si disconnect
    lappend unused_buffers {*}[lindex [loads_behind $old_net] 1]
  }
  set driver [driver_on [$tail_pin getNet]]
  while {$driver != "" && [is_plain_buffer [$driver getInst]]} {
    lappend unused_buffers [$driver getInst]
    set driver [driver_on [[[$driver getInst] findITerm A] getNet]]
  }
  $tail_pin disconnect

  set previous $head_net
  set previous_leaf ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf != "" && $leaf != $previous_leaf} {
      incr joins
    }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
  }
  $tail_pin connect $previous
  lappend lengths [llength $order]
}

# Buffers that carried only old links now drive nothing.
set removed 0
foreach inst [lsort -unique $unused_buffers] {
  set output [[$inst findITerm Y] getNet]
  if {[llength [lindex [loads_behind $output] 0]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "Scan chains ordered by clock leaf, lengths $lengths, $joins joins between leaves, $removed unused buffers removed."
