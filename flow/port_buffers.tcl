# Buffers at the input ports

# Repair can take away the buffer that the flow put on an input port, so that
# the port meets logic directly. Put one back on each such port, because
# every port that switches needs a buffer of its own.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }

  # leave a port alone that feeds one buffer only
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      continue
    }
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -buffer_name port_buffer -net_name port_net
  incr added
}
puts "port buffers: $added input ports given a buffer back"
