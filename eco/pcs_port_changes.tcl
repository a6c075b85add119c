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
