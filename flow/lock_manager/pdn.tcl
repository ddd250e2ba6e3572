# Power grid

add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Rails on met1, straps on met4 and met5
define_pdn_grid -name block -voltage_domains Core
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_stripe -grid block -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# The SRAMs' supply rings are on met3 and met4; the straps above drop onto
# the met4 sides of the ring.
# The met4 straps stop 6 um short of the SRAMs' top and bottom edges, where
# the signal pins are. At 2 um, a strap over a pin was cut back to 2.6 um,
# too short for its via to met5 (PDN-0110), and the router's drop to met3 in
# that gap above bank 3's dout1[23] broke m4.2.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macros -halo {2 6 2 6} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Block pins where the met5 straps meet the west and east die edges
set die [$block getDieArea]
set pin_length [expr {round(10.0 * $dbu)}]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set pins 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $top_supply_layer} {
                continue
            }
            set y0 [$wire yMin]
            set y1 [$wire yMax]
            foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {[$wire xMin] <= $x0 && [$wire xMax] >= $x1} {
                    set bpin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $bpin [$wire getTechLayer] $x0 $y0 $x1 $y1
                    $bpin setPlacementStatus FIRM
                    incr pins
                }
            }
        }
    }
    puts "power: $net_name has $pins pins on $top_supply_layer"
}
