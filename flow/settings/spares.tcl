# Spare cells (distances in um)

set spare_prefix spare_
set spare_groups 28
set spare_reach 250.0

# Cells of one group, besides its tielo and tiehi
set spare_mix {
  sg13g2_inv_2    2
  sg13g2_nand2_2  2
  sg13g2_nor2_2   1
  sg13g2_and2_2   1
  sg13g2_xor2_1   1
  sg13g2_mux2_2   1
  sg13g2_a21oi_2  1
  sg13g2_buf_4    1
  sg13g2_sdfrbp_1 1
}

# Units of each region; the accumulator splits at the core's centre line into
# its north and south strips.
set spare_regions {
  west        {u_input u_snap_rd u_occ_rd u_rst_rd}
  compensator {u_compensate}
  accumulator {u_accumulate}
  correlator  {u_correlate u_occ_core u_rst_core}
  east        {u_stream u_regs u_snap_core u_rst_reg u_clk_reg_mux}
}

# Nets with more pins than this carry no region from cell to cell.
set spare_region_fanout 12

# Bin size for finding the group sites
set spare_bin 20.0

# A group added for reach sits within this share of the planning reach of the
# bin that it serves, so that the cells which later stages move keep a margin.
set spare_spread 0.5

# Reach kept back for the stages after the spares: the resize stage's port
# buffers and the later placements moved the farthest logic cell of
# signoff_rebuild_9 from 246 um at this stage to 258 um.
set spare_reach_margin 20.0

# Liberty's fanout limit binds tie cells too.
set spare_tie_fanout 8
