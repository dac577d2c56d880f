# Top level power grid

# Find the partitions' M6 strap grid
# The M8 straps are centred on the M6 power pins of the partitions, which
# the floorplan put on one 5.4 um grid.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set quad [lindex [instances_of lsu_quad] 0]
set quad_inst [$block findInst $quad]
set strap_centers {}
foreach mpin [[[$quad_inst getMaster] findMTerm VDD] getMPins] {
    foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M6"} {
            lappend strap_centers [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
    }
}
if {![llength $strap_centers]} {
    error "pdn: $quad has no M6 power pins"
}
set first_center [expr {[lindex [$quad_inst getOrigin] 1] + [tcl::mathfunc::min {*}$strap_centers]}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $units}]
set m8_offset [expr {fmod(double($first_center) / $units - $m8_strap_width / 2 - $core_y, $strap_pitch)}]
puts [format "pdn: M8 straps from %.3f um on a %.1f um pitch" $m8_offset $strap_pitch]

# Rails and straps of the top's own rows, and the bump layer
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset 10.0

# VSS strap over the port partition's centre
# Sign-off draws the port partition's 62 mW at its centre on every M6
# strap. The nearest VSS M7 strap lay 0.78 um east of that point, and the
# thin M6 straps between them gave VSS 7 mV more drop than VDD (2.42%
# against 1.38% in run r18). A narrow VSS strap in the gap between the
# regular VDD and VSS straps takes that current straight up.
set port [$block findInst [lindex [instances_of lsu_port] 0]]
set port_centre [expr {double([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2 / $units}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $units}]
add_pdn_stripe -grid core -layer M7 -width $port_strap_width -pitch $port_strap_pitch \
    -offset [expr {$port_centre - $core_x}] -number_of_straps 1 -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Vias between M8 and M9 at the kit's cut pitch
# pdngen's default array breaks the gds wire check there.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M6 power pins meet the top's M7 straps. The V6 cuts need a wider
# pitch than pdngen's default, which breaks the deck's V6 spacing.
define_pdn_grid -name partitions -macro -cells {lsu_quad lsu_port} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
