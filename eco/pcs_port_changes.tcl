# ELASTIC-BUFFER WRITE CLOCKS
# The write clock mux (AO22x2) drove the SRAM's 25 fF write clock pin alone, at 79.8 ps at TT
# and 121.1 ps at SS in release 1.0, against 60 ps at TT. A BUFx12 beside the pin takes the load.
foreach lane {0 1} {
    set pin_net [new_net u_lane$lane/u_eb_sram/write_clk_pin CLOCK]
    add_cell u_lane$lane/u_eb_sram/write_clk_buffer BUFx12_ASAP7_75t_L u_lane$lane/u_eb_sram/u_macro/wclk \
        [list A u_lane$lane/u_eb_sram/write_clk Y $pin_net]
    move_pin u_lane$lane/u_eb_sram/u_macro/wclk $pin_net
}

# PATCHED NEXT STATE
# The registers' new input cones, written by eco/graft.py from the patched RTL's synthesis.
source $out/cones.tcl

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the register that it serves, which packs a cone into the free sites
# around one register. Over four passes each new cell moves to the centroid of the cells that it
# connects by nets of up to 20 pins, and it keeps one free site on either side, so that the
# legalizer spreads the cones along their wiring.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        lappend new_cells $inst
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set box [[$other getInst] getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
        }
    }
}
set_placement_padding -instances [lmap inst $new_cells {$inst getName}] -left 1 -right 1
