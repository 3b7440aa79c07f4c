# Row cut and taps

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::outline::halo halo_x halo_y

# Cut the rows around macros and partitions, keeping even the shortest pieces
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 0

# Drop the rows along the die's north and south edges: rails on the die edge get no vias
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edge_rows 0
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y == [$die yMin] || $y + $row_height == [$die yMax]} {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
puts "taps: $edge_rows row pieces along the die edges removed"

# Place taps along every row piece, short ones included, at most 48 um apart.
# The stock tap step leaves pieces under 14 um without a tap, and the kit allows
# 30 um from any cell to a tap along each well.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set pitch [expr {round(48.0 * $dbu)}]
set taps 0
set row_pieces 0
set skipped 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] x0 y0
  set sites [$row getSiteCount]
  set length [expr {$sites * $site_width}]
  incr row_pieces
  if {$length < $tap_width} {
    odb::dbRow_destroy $row
    incr skipped
    continue
  }
  set count [expr {max(1, int(ceil(double($length) / $pitch)))}]
  for {set i 0} {$i < $count} {incr i} {
    set centre [expr {$x0 + ($i + 0.5) * $length / $count}]
    set site [expr {int(($centre - $x0 - $tap_width / 2.0) / $site_width)}]
    set site [expr {max(0, min($site, $sites - $tap_width / $site_width))}]
    set tap [odb::dbInst_create $block $tap_master "TAP_[incr taps]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [expr {$x0 + $site * $site_width}] $y0
    $tap setPlacementStatus LOCKED
  }
}
puts "taps: $taps taps in $row_pieces row pieces, $skipped pieces too short for a tap removed"
