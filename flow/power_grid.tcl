# ============================================================================
# power_grid.tcl : rails, straps, macro grids and M8/M9 mesh
# ============================================================================

source [file dirname [info script]]/open_stage.tcl

set block [ord::get_db_block]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M8 and M9 carry no signals. They are as wide as the kit allows (2 um) at
# a 5 um pitch, because M9 is thin (0.4 ohm a square) and the supply enters
# at bump sites 40 um apart rather than along every strap. With straps of
# 1.6 um at a 10 um pitch the drop at the bump sites was 5.3% (Run 07). The
# M9 offset puts the first VDD and VSS straps either side of x = 7.76 um,
# the chip's first bump column (Specification, Table 11).
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 0.5   -pitch 5.0  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 0.5   -pitch 5.0  -offset 4.35

# M6 and M8 both run east-west, so a narrow M7 pair every 10 um joins them
# and leaves the rest of M7 to signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 10.0 -offset 4.528

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6 and V7 arrays stand 34 nm apart and V8 arrays too close
# for the kit's rules, so these cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAM grids
# ============================================================================

# The SRAMs' supply pins are M4 bars across the macro. M5 straps over each
# macro join them to the core grid's M6 straps. Each macro is assumed to draw
# 4 mW, and the 8 um wide register files had the worst drop of Run 07, so
# the straps stand at half the core's M5 pitch.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# Supply checks
# ============================================================================

source [file dirname [info script]]/check_supply.tcl

write_db $::env(STAGE_DIR)/4_power_grid.odb
