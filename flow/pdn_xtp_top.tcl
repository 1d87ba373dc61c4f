add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# pdngen measures a strap offset from the grid's origin to the centre of the first strap
proc strap_offset {center origin pitch} {
    set offset [expr {fmod($center - $origin, $pitch)}]
    return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# Rails under the rows and M7 straps across the die. pdngen leaves the core grid's straps out of
# a macro grid's area, so over each macro the M7 straps come from its own grid below.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M9 straps run under every bump column. The VDD array's east column stands a quarter pitch in
# from the east edge, over the rebuild buffers, and its first row half a pitch up from the south
# edge; the VSS array is offset from it. A strap pitch of 50/(2k+1) um then puts a VSS strap under
# each VSS column and, half a strap pitch along, a VDD strap under each VDD column.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set strap_pitch [expr {$bump_pitch_um / 7.0}]
set strap_width 1.6
set vss_x [expr {$die_width - $bump_pitch_um / 4.0 + $bump_offset_um}]
set vss_y [expr {$bump_pitch_um / 2.0 + $bump_offset_um}]
# M8 straps are as wide as M9's. From commit 39fb29a to run top-route7 the top also routed
# signals on M8, and they were 0.96 um wide so that a wire could pass between two of them under
# the technology LEF's M8 spacing table (0.5 um beside a strap under 0.99975 um, 1.0 um beside a
# wider one). The top's signals now end at M7, as the requirements give, and M8 is power alone.
set m8_strap_width $strap_width
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$strap_pitch / 2 - $m8_strap_width}] \
    -pitch $strap_pitch -offset [strap_offset $vss_y $core_y $strap_pitch] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset [strap_offset $vss_x $core_x $strap_pitch] -starts_with GROUND

# Via arrays at the kit's default cut pitch break the deck's V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slice row: M7 straps four times as dense, on each slice's M6 supply pins
define_pdn_grid -name slices -macro -cells xtp_slice -voltage_domains CORE -halo [lrepeat 4 $macro_halo_um]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.5
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# Rebuild buffers: M7 straps twice as dense as over the slices, stacked down onto the buffers' M4
# supply bars. Each buffer draws its current through these stacks alone, and at the slices'
# strap pitch the stacks made the buffers the worst spot of the grid.
define_pdn_grid -name buffers -macro -cells fakeram_256x128 -voltage_domains CORE -halo [lrepeat 4 $macro_halo_um]
add_pdn_stripe -grid buffers -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset 0.5
add_pdn_connect -grid buffers -layers {M4 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid buffers -layers {M7 M8}

pdngen
