# Macro placement and channel blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc add_blockage {x0 y0 x1 y1} {
  odb::dbBlockage_create $::block [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
}

# Predictor in the north-east corner, flush with both edges
set predictor [macros_of $predictor_master]
if {[llength $predictor] != 4} {
  error "expected 4 $predictor_master macros, found [llength $predictor]"
}
lassign [master_size $predictor_master] predictor_w predictor_h
set predictor_y [expr {$core_y1 - $predictor_h}]
set predictor_x0 [expr {$core_x1 - 4 * $predictor_w - 3 * $predictor_gap}]
set x $predictor_x0
foreach inst $predictor {
  place_macro -macro_name [$inst getName] -location [list $x $predictor_y] -orientation R0
  set x [expr {$x + $predictor_w + $predictor_gap}]
}

# Pin channels between the predictor macros
for {set i 1} {$i < 4} {incr i} {
  set left [lindex $predictor [expr {$i - 1}]]
  set right [lindex $predictor $i]
  add_blockage [expr {[[$left getBBox] xMax] / double($dbu)}] $predictor_y \
    [expr {[[$right getBBox] xMin] / double($dbu)}] $core_y1
}

# Body store: 4 rows by 8 columns, both copies of a bank in one column.
# Columns go in mirrored pairs, so that two pin edges share one channel.
set body [macros_of $body_master]
if {[llength $body] != $body_rows * $body_columns} {
  error "expected [expr {$body_rows * $body_columns}] $body_master macros, found [llength $body]"
}
lassign [master_size $body_master] body_w body_h
set pair_w [expr {2 * $body_w + $body_channel}]
set array_w [expr {$body_columns / 2 * $pair_w + ($body_columns / 2 - 1) * $body_pair_gap}]
set array_h [expr {$body_rows * $body_h + ($body_rows - 1) * $body_row_gap}]

# The array sits west of centre, far enough from the predictor that no short rows open
# between them, since rows under the minimum get no taps.
set array_x1 [expr {min(($core_x0 + $core_x1 + $array_w) / 2,
                        $predictor_x0 - 2 * $macro_halo_x - $min_row_beside_macro - 1.0)}]
set array_x0 [expr {$array_x1 - $array_w}]
if {$array_x0 - $macro_halo_x - $core_x0 < $min_row_beside_macro} {
  error "body array leaves short rows on its west side"
}
set array_y0 [expr {$core_y0 + $body_centre_y * ($core_y1 - $core_y0) - $array_h / 2}]
set array_y1 [expr {$array_y0 + $array_h}]

for {set index 0} {$index < [llength $body]} {incr index} {
  set inst [lindex $body $index]
  set column [expr {$index / $body_rows}]
  set row [expr {$index % $body_rows}]
  set pair [expr {$column / 2}]
  set x [expr {$array_x0 + $pair * ($pair_w + $body_pair_gap)}]
  if {$column % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $body_w + $body_channel}]
  }
  set y [expr {$array_y1 - ($row + 1) * $body_h - $row * $body_row_gap}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Shared pin channels, kept free of logic
for {set pair 0} {$pair < $body_columns / 2} {incr pair} {
  set west [lindex $body [expr {2 * $pair * $body_rows}]]
  set east [lindex $body [expr {(2 * $pair + 1) * $body_rows}]]
  add_blockage [expr {[[$west getBBox] xMax] / double($dbu)}] $array_y0 \
    [expr {[[$east getBBox] xMin] / double($dbu)}] $array_y1
}

foreach inst [concat $predictor $body] {
  $inst setPlacementStatus FIRM
}
puts [format "macros: body array %.1f to %.1f by %.1f to %.1f um, predictor from x %.1f" \
  $array_x0 $array_x1 $array_y0 $array_y1 $predictor_x0]
