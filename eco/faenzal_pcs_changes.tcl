# LOG A SRAM CLOCK
# The branch buffer of log A's SRAM clock stands 45 um from the pin, and the wire's resistance
# gave 64.1 ps at TT on the 25 fF pin in release 1.0, against 60 ps. A second BUFx12 beside the
# pin drives it.
set pin_net [new_net u_log_a_u_sram_u_macro_clk_pin CLOCK]
add_cell u_log_a_u_sram_u_macro_clk_pin_buffer BUFx12_ASAP7_75t_L u_log_a/u_sram/u_macro/clk \
    [list A u_log_a_u_sram_u_macro_clk_branch Y $pin_net]
move_pin u_log_a/u_sram/u_macro/clk $pin_net
