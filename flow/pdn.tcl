# Power grid
read_db $::env(OUT_DIR)/2_floorplan.odb
source [file dirname [info script]]/platform.tcl

# Well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 2.16

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

if {$::env(DESIGN) eq "ccs_pipe"} {
  # Pipe grid, with its M6 straps as the block's supply pins
  define_pdn_grid -name core -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

  # M5 straps at 4.32 um cross each 8.36 um vote bank at least once. At 2.16 um their via stacks down to
  # M2 took part in a quarter of the detailed router's first-pass violations (r17).
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Ring and vote macros, whose supply straps are on M4
  define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64} -halo {2.16 2.16 2.16 2.16}
  add_pdn_connect -grid macros -layers {M4 M5}
} else {
  # Top grid, fed from the bumps over M9
  define_pdn_grid -name core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

  # M7 over the band and the pipes, then the M8 and M9 mesh. Each pipe draws its current through the M7
  # straps and their vias onto its M6 pins: at pitches of 8.64 um on M7 and 21.6 um above, the drop at a
  # pipe's centre was 2.72% (r17) against the top's 2.0%, so each layer carries twice the metal.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 4.32 -offset 2.16
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Widen the via pitches above M6, where pdngen's default arrays break the cut spacing.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Pipes join the M7 straps through their own M6 straps
  define_pdn_grid -name pipes -macro -cells ccs_pipe
  add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch {0.08 0.08}

  # History macros, whose supply straps are on M4
  define_pdn_grid -name history -macro -cells fakeram_256x128 -halo {2.16 2.16 2.16 2.16}
  add_pdn_connect -grid history -layers {M4 M5}
}
pdngen

# Stop on a supply that does not reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/3_pdn.odb
