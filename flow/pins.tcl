# Pin placement for both levels

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]

# Order bus bits by name, then by index, so each bus stays in one piece
proc pin_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [format "%s %06d" $base $index]
  }
  return [format "%s %06d" $name 0]
}

proc sorted_pins {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -command {apply {{a b} {string compare [pin_key $a] [pin_key $b]}}} $names]
}

# Put pins in a row along one edge, centred on a point, on the tracks of the layer
proc place_row {names edge layer centre pitch} {
  set block [ord::get_db_block]
  set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  set track $::outline::track
  set count [llength $names]
  set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set offset 0.012
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    set along [expr {$offset + round(($along - $offset) / $track) * $track}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $names] on the $edge edge ($layer) around $centre um"
}

if {[$block getName] eq "rce_pipe"} {
  lassign [outline::rule_rows] b_row a_row
  set band_middle [expr {($b_row + [lindex $::outline::rule_macro 1] + $a_row) / 2.0}]

  # Place descriptor pins across the band, where the capture registers sit
  place_row [sorted_pins {^in_}] west M4 $band_middle 0.096

  # Place results in the middle of the east edge, the table bus around them
  place_row [sorted_pins {^out_}] east M4 $band_middle 0.192
  set spine [sorted_pins {^(tbl_|cfg_|err_)}]
  set half [expr {[llength $spine] / 2}]
  place_row [lrange $spine 0 [expr {$half - 1}]] east M4 [expr {$band_middle - 22.0}] 0.144
  place_row [lrange $spine $half end] east M4 [expr {$band_middle + 22.0}] 0.144

  # Keep the clock in the west compare channel, under the top's clock taps
  place_row [sorted_pins {^clk$}] south M5 [expr {$::outline::compare_channel / 2.0}] 0.192

  # Reset and scan enter in the gap between the last way column and the flow
  # bank, clear of the macros
  set east_zone [expr {$::outline::ways * $::outline::way_pitch + $::outline::flow_gap / 2.0}]
  place_row [sorted_pins {^(rst_n|scan_)}] south M5 $east_zone 0.192
} else {
  # Give each pipe its west and east pins inside the span that it covers in both outlines
  set narrowest 1e9
  for {set pipe 0} {$pipe < $::outline::pipes} {incr pipe} {
    lassign [outline::common_span $pipe] low high
    set narrowest [expr {min($narrowest, $high - $low)}]
  }
  set ingress_count [llength [sorted_pins {^ing0_}]]
  set pitch [outline::snap_down [expr {0.9 * $narrowest / $ingress_count}] $::outline::track]
  puts "pins: west and east pitch $pitch um, narrowest common span $narrowest um"
  for {set pipe 0} {$pipe < $::outline::pipes} {incr pipe} {
    lassign [outline::common_span $pipe] low high
    set middle [expr {($low + $high) / 2.0}]
    place_row [sorted_pins "^ing${pipe}_"] west M4 $middle $pitch
    place_row [sorted_pins "^egr${pipe}_"] east M4 $middle $pitch
  }

  # Place clocks and resets under the west column, where the clock trunk starts
  set west_column [expr {$::outline::margin + $::outline::west_column / 2.0}]
  place_row [sorted_pins {^(clk|axi_clk|rst_n|axi_rst_n|scan_en)$}] south M5 $west_column 0.96

  # Keep the register interface in the middle of the control strip, scan to its sides
  set middle [expr {$die_width / 2.0}]
  place_row [sorted_pins {^(s_axi_|irq$)}] south M5 $middle 0.384
  place_row [sorted_pins {^scan_in}] south M5 [expr {$middle - 100.0}] 0.384
  place_row [sorted_pins {^scan_out}] south M5 [expr {$middle + 100.0}] 0.384
}

# Fail on any pin left without a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced pins left unplaced"
}
