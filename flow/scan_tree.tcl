# Scan enable buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set leaf_size 24
set branch_size 12

# Collect the enable's loads behind the buffers and inverter pairs that are there
proc scan_tree_loads { net inverted buffers_name sinks_name } {
  upvar $buffers_name buffers $sinks_name sinks
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV|CKINV)} $master kind] } {
      lappend buffers $inst
      set output [[$inst findITerm Y] getNet]
      scan_tree_loads $output [expr { [string match "*INV" $kind] ? !$inverted : $inverted }] buffers sinks
    } elseif { $inverted } {
      utl::error FLW 935 "scan_tree: [$inst getName] ($master) takes an inverted scan enable"
    } else {
      set box [$inst getBBox]
      lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
}

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set old_buffers {}
set sinks {}
scan_tree_loads $enable_net 0 old_buffers sinks
foreach buffer $old_buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
foreach sink $sinks {
  [lindex $sink 0] connect $enable_net
}
utl::info FLW 932 "scan_tree: [llength $sinks] loads on scan_en, [llength $old_buffers] earlier buffers removed"

# Split loads into clusters by halving the longer side
proc scan_tree_clusters { sinks size } {
  if { [llength $sinks] <= $size } {
    return [list $sinks]
  }
  set xs [lsort -integer -index 1 $sinks]
  set ys [lsort -integer -index 2 $sinks]
  set width [expr { [lindex $xs end 1] - [lindex $xs 0 1] }]
  set height [expr { [lindex $ys end 2] - [lindex $ys 0 2] }]
  set sorted [expr { $width >= $height ? $xs : $ys }]
  set parts [expr { int(ceil([llength $sorted] / double($size))) }]
  set half [expr { int(round([llength $sorted] * ($parts / 2) / double($parts))) }]
  return [concat [scan_tree_clusters [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [scan_tree_clusters [lrange $sorted $half end] $size]]
}

# Drive each cluster from a buffer at its centre, level by level
set tree_cells {}
set level 0
set buffers 0
while { [llength $sinks] > 1 } {
  set size [expr { $level == 0 ? $leaf_size : $branch_size }]
  set master [$db findMaster [expr { $level == 0 ? "BUFx4f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L" }]]
  set next_sinks {}
  set index 0
  foreach cluster [scan_tree_clusters $sinks $size] {
    # Name buffer and net apart, since netlist readers refuse a cell and a wire of one name
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    set x 0
    set y 0
    foreach sink $cluster {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr { $x / [llength $cluster] }]
    set y [expr { $y / [llength $cluster] }]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_cells $buffer $net
    lappend next_sinks [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  utl::info FLW 933 "scan_tree: level $level has $index buffers"
  set sinks $next_sinks
  incr level
}
utl::info FLW 934 "scan_tree: $buffers buffers in $level levels, [llength $sinks] loads left on [$enable_net getName]"

# Keep the tree out of timing repair
# scan_en is held at 0 in the functional constraints, so repair sees no timing on the
# tree and would otherwise remove its buffers.
foreach object $tree_cells {
  $object setDoNotTouch 1
}
