# Stage reports: setup at the slow corner, hold at the fast one, the tree,
# limits, area and the count of hold buffers. Figures also go to
# OUT/TAG_figures.txt, one name and value a line.

# A hardened block's view gives the block's own insertion delay as the
# clock tree path of its clock pin, a table over the pin's slew, whose mean
# is returned. A level without blocks, or a view without the table, gives 0.
proc block_tree_latency {} {
  if {![info exists ::env(BLOCK_LIB)] || $::env(BLOCK_LIB) eq ""} {
    return 0.0
  }
  set stream [open $::env(BLOCK_LIB)]
  set text [read $stream]
  close $stream
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.,]+)"\)} $text -> values]} {
    return 0.0
  }
  set sum 0.0
  foreach value [split $values ,] {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength [split $values ,]]}]
}

# Mean clock arrival at a block's registers at one corner, written beside
# its view by the abstract stage.
proc block_register_latency {corner} {
  set path [file join [file dirname $::env(BLOCK_LIB)] [string map {_slow.lib ""} [file tail $::env(BLOCK_LIB)]]_$corner.clock]
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {register_mean_ps ([-0-9.]+)} $text -> value]} {
    error "$path gives no register_mean_ps"
  }
  return $value
}

# The clock pin of a hardened block stands for the block's registers, so
# its arrival counts with the block's own tree added.
proc clock_figures {} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      dict set blocks [$master getName] 1
    }
  }
  set block_latency [expr {[dict size $blocks] ? [block_tree_latency] : 0.0}]
  set times {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match fake* $cell]} continue
    set time [get_property $pin arrival_max_rise]
    if {$time > -1e6} {
      if {[dict exists $blocks $cell]} {
        set time [expr {$time + $block_latency}]
      }
      lappend times $time
    }
  }
  set times [lsort -real $times]
  set count [llength $times]
  if {$count == 0} {
    return {}
  }
  set median [lindex $times [expr {$count / 2}]]
  set leads {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
    if {![string match fake* [get_property [get_property $pin instance] ref_name]]} continue
    set time [get_property $pin arrival_max_rise]
    if {$time > -1e6} {
      lappend leads [expr {$median - $time}]
    }
  }
  set leads [lsort -real $leads]
  set figures [list insertion_min [lindex $times 0] insertion_median $median insertion_max [lindex $times end] \
    insertion_spread [expr {[lindex $times end] - [lindex $times 0]}]]
  if {[llength $leads]} {
    lappend figures sram_lead_min [lindex $leads 0] sram_lead_max [lindex $leads end]
  }
  return $figures
}

# Hold buffers in all, and those in a chain that ends at a macro's input.
proc hold_buffer_figures {} {
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr total
    }
  }
  set at_macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver NULL
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "NULL" || ![string match hold* [$driver getName]]} break
        dict set at_macros [$driver getName] 1
        set net NULL
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
      }
    }
  }
  return [list hold_buffers $total hold_buffers_at_macros [dict size $at_macros]]
}

proc stage_reports {out tag} {
  set figures {}
  # The timer keeps seconds.
  foreach {kind name} {max setup min hold} {
    lappend figures ${name}_wns [expr {[sta::worst_slack_cmd $kind] * 1e12}]
    lappend figures ${name}_tns [expr {[sta::total_negative_slack_cmd $kind] * 1e12}]
  }
  lappend figures {*}[clock_figures] {*}[hold_buffer_figures]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {FILLER*} [[$inst getMaster] getName]] && ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  lappend figures cells $cells
  set channel [open $out/${tag}_figures.txt w]
  foreach {name value} $figures {
    if {[string is double -strict $value]} {
      set value [format %.1f $value]
    }
    puts $channel "$name $value"
  }
  close $channel
  report_worst_slack -max -digits 1 > $out/${tag}_wns.txt
  report_worst_slack -min -digits 1 >> $out/${tag}_wns.txt
  report_tns -digits 1 >> $out/${tag}_wns.txt
  report_clock_latency -digits 1 > $out/${tag}_clock.txt
  report_clock_skew -digits 1 >> $out/${tag}_clock.txt
  report_clock_skew -hold -digits 1 >> $out/${tag}_clock.txt
  report_checks -path_delay max -group_path_count 200 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/${tag}_setup_paths.txt
  report_checks -path_delay min -group_path_count 200 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/${tag}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${tag}_electrical.txt
  report_design_area > $out/${tag}_area.txt
  puts "$tag: [join $figures { }]"
}
