# zae_lane power grid: rails on M1 and M2, straps on M5 and M6, pins on M6

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The M6 straps are the block's supply pins, which the top joins from M7. The M5 straps
# stand at half the platform's pitch, because most of the drop is along the rails between
# them and the lane has only 1% of the supply to spend.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# bank SRAM
# Its VDD and VSS pins are M4 bars across the whole macro, reached from the M5 straps above.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid bank -layers {M4 M5}
