# Partition placement of pampas_rce

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set outline_name $::env(FLOW_VARIANT)

# Find the partitions by their master and stack them by pipe number, pipe 0 south
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rce_pipe"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != $::outline::pipes} {
  error "partitions: found [llength $partitions] rce_pipe, expected $::outline::pipes"
}
set dbu [$block getDbUnitsPerMicron]
foreach inst $partitions {
  set name [$inst getName]
  if {![regexp {pipe\D{0,3}(\d+)} $name -> pipe]} {
    error "partitions: no pipe number in $name"
  }
  lassign [outline::pipe_origin $outline_name $pipe] x y

  # Keep the origin exact: it sits on the M4 and M5 tracks that the block's
  # pins need, which the placement rows of the top do not share
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  lassign [$inst getLocation] left bottom
  if {abs(double($left) / $dbu - $x) > 0.0005 || abs(double($bottom) / $dbu - $y) > 0.0005} {
    error "partitions: $name went to [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]"
  }
  $inst setPlacementStatus FIRM
  puts "partitions: $name at $x $y"
}

# Give every partition its halo; the row cut keeps the same margin
lassign $::outline::halo partition_halo_x partition_halo_y
set partition_halo_x [expr {round($partition_halo_x * $dbu)}]
set partition_halo_y [expr {round($partition_halo_y * $dbu)}]
foreach inst $partitions {
  odb::dbBox_create $inst $partition_halo_x $partition_halo_y $partition_halo_x $partition_halo_y
}
puts "partitions: channels of [outline::channel $outline_name] um"

# Hold the middle reset stage half way up the west column. The rows take
# their reset from it; placed in the south strip, it missed setup by 95 ps.
set reset_stage [$block findInst {u_reset_middle.stage_q$_DFF_P_}]
if {$reset_stage eq "NULL"} {
  error "reset: no u_reset_middle stage in the netlist"
}
lassign [outline::reset_middle_box $outline_name] x0 y0 x1 y1
set reset_region [odb::dbRegion_create $block reset_middle]
odb::dbBox_create $reset_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set reset_group [odb::dbGroup_create $reset_region reset_middle]
$reset_group addInst $reset_stage
puts "reset: [$reset_stage getName] held to $x0 $y0 $x1 $y1"
