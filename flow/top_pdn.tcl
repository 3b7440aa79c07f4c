# Power grid of pampas_rce

# Connect cell and partition supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M5/M6 straps for the top's own rows, M7 straps and an M8/M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

# Each partition's M6 straps run its full width, and sign-off's drop analysis
# draws a hardened block's current from the middle of each of its supply
# shapes. The M7 pairs are therefore set so that one pair straddles the
# partitions' middle line, the VSS strap just west of it and the VDD strap just
# east, both on the 0.08 um grid of the earlier straps: the partition's current then reaches M7
# through a third of a micron of M6, where the old pairs left 4.3 um each way
# (17 mV of drop at 206 mW a partition). The pair's first strap is the ground
# strap, centred on the core's edge plus the offset.
set m7_pitch 8.64
set m7_pair 0.64
set m7_track 0.08
set pipe_mid ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rce_pipe"} {
    set box [$inst getBBox]
    set mid [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$pipe_mid ne "" && abs($mid - $pipe_mid) > 0.001} {
      error "top grid: the partitions' middles differ ($pipe_mid, $mid)"
    }
    set pipe_mid $mid
  }
}
if {$pipe_mid eq ""} {
  error "top grid: no rce_pipe instance"
}
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set vss_mid [expr {round(($pipe_mid - $m7_pair / 2.0) / $m7_track) * $m7_track}]
set m7_offset [expr {fmod($vss_mid - $core_x0, $m7_pitch)}]
set m7_offset [expr {round($m7_offset * 1000) / 1000.0}]
puts [format "top grid: partitions' middle at %.3f um, M7 VSS strap at %.3f, VDD at %.3f, offset %.3f" \
  $pipe_mid $vss_mid [expr {$vss_mid + $m7_pair}] $m7_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset

# The bump array feeds 1.68 W through M9 and M8: the kit's widest straps, 2 um,
# every 6.48 um. Straps wider than 1 um need 1 um of spacing by the kit's rules.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.48 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.48 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than the via generator does: at its own pitch
# they break the kit's cut spacing, which shows only at sign-off.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on each partition's M6 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rce_pipe} -halo {1.08 0.54}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

