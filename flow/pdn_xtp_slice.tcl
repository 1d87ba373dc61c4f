add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails under the rows, M5 straps across them and M6 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch_um -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The 128x64 macros draw their current through short M4 bars, so their own M5 straps stand at
# a fraction of the core pitch. They lie in the open south part, away from the soft channel.
define_pdn_grid -name syndrome -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo_um]
add_pdn_stripe -grid syndrome -layer M5 -width 0.12 -spacing 0.072 -pitch $syndrome_strap_pitch_um -offset 0.3
add_pdn_connect -grid syndrome -layers {M4 M5}
add_pdn_connect -grid syndrome -layers {M5 M6}

# The 64x256 macros get M5 straps at half the core pitch over themselves only, which leaves the
# soft channel between the columns at the core pitch for its signals.
define_pdn_grid -name state -macro -cells fakeram7_64x256 -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo_um]
add_pdn_stripe -grid state -layer M5 -width 0.12 -spacing 0.072 -pitch $state_strap_pitch_um -offset 0.3
add_pdn_connect -grid state -layers {M4 M5}
add_pdn_connect -grid state -layers {M5 M6}

pdngen
