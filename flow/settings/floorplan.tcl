# Floorplan settings (um)

# The outline of the RTL freeze: a die of 2,296 x 1,540 um. Its rows, on the site
# and row grid, give a core of 2,275.68 x 1,515.78 um against the 2,276 x 1,517 um
# that 52% of cells and macros at 1.5:1 calls for.
set core_width 2276.0
set core_height 1520.0
set core_margin 10.0
set core_site CoreSite
set south_gap 70.0
set south_channel 207.0
set gain_gap 20.0
set input_channel 150.0
set macro_spacing 10.0
set macro_halo 20.0

set macro_rows {
  u_acc_r_a  R0  north
  u_acc_r_b  R0  north
  u_curve    R0  north
  u_acc_l_a  MX  south
  u_acc_l_b  MX  south
  u_gain     R0  west
  u_rowbuf_l MX  west
  u_rowbuf_r R0  west
}

set pins_west  {pix_* clk_rd rst_rd_n}
set pins_east  {crv_* reg_* clk_reg rst_reg_n}
set pins_south {clk_core rst_core_n scan_clk test_*}
set pins_centre {clk_core rst_core_n scan_clk test_mode test_se test_occ_core}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# The macros fill 32% of the core, so at 60% placed the cells fill about 41% of
# the free rows, and the clock tree and repairs then bring that near 50%, which we
# take as the most the channels between the SRAM rows can route.
set utilisation_target 52.0
set utilisation_bound 60.0
