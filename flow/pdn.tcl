source flow/settings.tcl

open_stage scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins; the chip's TopMetal2 grid
# lands on them. Metal5 carries straps over the SRAMs only: across the rows
# they run parallel to the rails, join none of them, and block the rails'
# via stacks to TopMetal1, which pdngen then fails to repair (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top(width) -pitch $strap_top(pitch) -offset [expr {$strap_top(pitch) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
# Metal5 straps cross the SRAMs' upright Metal4 supply pins. Most VDD pins
# reach only 39 um from the pin edge and VDDARRAY begins 45 um from it, so
# the pitch must put a VDD strap over both stretches. The 64x64 has only
# 19 um of VDDARRAY and takes a finer pitch.
set sram_grids [list \
    sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} $strap_sram(pitch) \
    sram_short {RM_IHPSG13_1P_64x64_c2_bm_bist} $strap_sram_short(pitch)]
foreach {grid cells pitch} $sram_grids {
    define_pdn_grid -name $grid -macro -cells $cells -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_sram(width) -pitch $pitch -offset [expr {$pitch / 4}]
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen -failed_via_report $build/pdn/failed_vias.rpt

# REVISION CODE
# Placed and wired by hand before placement, so that nothing else lands under
# its jumpers and the router treats them as fixed shapes
source flow/revision.tcl

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/pdn/$net.rpt
}

save_stage pdn
