# =============================================================================
# pdn.tcl  Power grid from Metal1 rails to TopMetal1 pins
# =============================================================================

source flow/config.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# TopMetal1 stripes run north to south and are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe  -grid core -layer Metal1     -width 0.44 -followpins
add_pdn_stripe  -grid core -layer $top_layer -width 4.0  -pitch 50.4 -offset 12.6 -spacing 21.2 -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_layer]

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# Metal5 straps cross every macro's Metal4 supply pins. VDD! covers the
# lower 39 um of a macro and VDDARRAY! the rest (the upper 39 um when
# flipped), so the 15 um pitch puts VDD straps on both in either orientation.
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe  -grid macros -layer Metal5 -width 1.8 -pitch 15.0 -offset 3.0 -spacing 5.7
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers [list Metal5 $top_layer]

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Every supply pin on its net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
