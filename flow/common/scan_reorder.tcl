# Scan chain order after the clock tree
#
# The chains are stitched by location after global placement, before the tree exists.
# Once the tree is built, each chain is ordered again so that the flops on one leaf
# clock net follow each other: a chain link between two leaves sees their skew and the
# derates on both branches at the fast corner and needs hold buffers, while a link inside
# one leaf does not. Each chain keeps its flops, its ports and its length; only the
# order inside it changes. A leaf's flops keep their order from the stitching, and the
# leaves follow each other in the order in which the stitching first reached them.

# Follow a net forward through buffers to the scan input pins that it reaches; the
# chain's output buffer counts as one of them
proc scan_reorder_scan_loads { net out_buffer } {
  set found {}
  set nets [list $net]
  for { set depth 0 } { $depth < 32 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { $inst == $out_buffer } {
          lappend found $iterm
        } elseif { [string match SDFH* $master] } {
          if { [[$iterm getMTerm] getName] == "SI" } {
            lappend found $iterm
          }
        } elseif { [string match BUF* $master] } {
          set output [$inst findITerm Y]
          if { $output != "NULL" && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Walk one chain from its input buffer to its output buffer
proc scan_reorder_walk { block chain } {
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if { $in_buffer == "NULL" || $out_buffer == "NULL" } {
    utl::error FLW 951 "Chain $chain has no port buffers; the chains were not stitched."
  }
  set net [[$in_buffer findITerm Y] getNet]
  set members {}
  set seen [dict create]
  while { 1 } {
    set loads [scan_reorder_scan_loads $net $out_buffer]
    if { [llength $loads] != 1 } {
      utl::error FLW 952 "Chain $chain: net [$net getName] reaches [llength $loads] scan inputs after [llength $members] flops."
    }
    set inst [[lindex $loads 0] getInst]
    if { $inst == $out_buffer } {
      break
    }
    if { [dict exists $seen [$inst getName]] } {
      utl::error FLW 953 "Chain $chain loops at [$inst getName]."
    }
    dict set seen [$inst getName] 1
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      utl::error FLW 954 "Chain $chain: [$inst getName] drives no net from QN."
    }
  }
  return $members
}

set block [ord::get_db_block]
set chain_count 0
foreach {clock count} $::env(SCAN_CHAIN_CLOCKS) {
  incr chain_count $count
}

set links_before 0
set links_after 0
set total 0
set removed 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [scan_reorder_walk $block $chain]

  # Number the leaves in the order that the chain first reaches them
  set leaf_rank [dict create]
  set keyed {}
  set index 0
  set previous_leaf ""
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if { ![dict exists $leaf_rank $leaf] } {
      dict set leaf_rank $leaf [dict size $leaf_rank]
    }
    if { $previous_leaf != "" && $leaf != $previous_leaf } {
      incr links_before
    }
    set previous_leaf $leaf
    lappend keyed [list [dict get $leaf_rank $leaf] $index $inst $leaf]
    incr index
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # Connect each scan input to the flop before it in the new order
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  set previous [[$in_buffer findITerm Y] getNet]
  set previous_leaf ""
  foreach item $ordered {
    lassign $item rank position inst leaf
    if { $previous_leaf != "" && $leaf != $previous_leaf } {
      incr links_after
    }
    set previous_leaf $leaf
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if { $old != $previous } {
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set out_input [$out_buffer findITerm A]
  if { [$out_input getNet] != $previous } {
    $out_input disconnect
    $out_input connect $previous
  }
  incr total [llength $members]
}

# Remove buffers that the relinking left without loads
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 } {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set changed 1
  }
}

utl::info FLW 955 [format "Scan reorder: %d chains, %d flops, links between clock leaves %d before and %d after, %d unloaded buffers removed." \
  $chain_count $total $links_before $links_after $removed]
