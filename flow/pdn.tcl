source [file join [file dirname [info script]] setup.tcl]
grade_settings pdn
set_thread_count $::threads

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
  read_lef $lef
}
read_db [file join $::build scan $::design.odb]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5/M6 mesh follow the L-shaped core. M7 to M9 carry the
# supply up to the block pins on the M8 and M9 straps, where the chip grid
# lands.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset puts a strap pair in the middle of the 5 um strip between the
# west edge and the deskew RAMs' halo, whose flops and clock buffers are
# otherwise fed over 4 um of M1/M2 rail.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 follow the bump array of the integration notes (each rail on a
# 50 um lattice, VSS on the block origin, VDD offset by 25 um). Nine straps
# of each net every 50 um centre one strap of the bump's own net under every
# pad and two more beside it. The pitch is 50/9 rounded, which drifts 13 nm
# over the block.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.178 -pitch 5.556 -offset 5.016
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.178 -pitch 5.556 -offset 5.016
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's V6 spacing and the GDS wire check
# on V8, so both connects get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAM GRIDS
# The RAMs' supply pins are M4 bars across the whole macro. M5 straps cross
# them and join the core mesh on M6. Each deskew RAM draws about 14 mA from
# 8 um of width, which the core's one M7 strap per net over it cannot carry,
# so its grid has its own M5 at 1.08 um and two M7 pairs up to M8.
define_pdn_grid -name deskew_rams -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid deskew_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.4
add_pdn_stripe -grid deskew_rams -layer M7 -width 0.544 -spacing 0.544 -pitch 4.2 -offset 1.0
add_pdn_connect -grid deskew_rams -layers {M4 M5}
add_pdn_connect -grid deskew_rams -layers {M5 M6}
add_pdn_connect -grid deskew_rams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid deskew_rams -layers {M7 M8}

define_pdn_grid -name log_rams -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid log_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid log_rams -layers {M4 M5}
add_pdn_connect -grid log_rams -layers {M5 M6}

grade_hook pdn_grid
pdngen
grade_hook pdn_done

# M8 and M9 carry no resistance in the platform's views, which stops the
# drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set stage_dir [file join $::build pdn]
file mkdir $stage_dir
write_db [file join $stage_dir $::design.odb]
