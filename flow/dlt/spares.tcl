# Deneb-DLT spare cells

# Manhattan reach from any logic cell to the farthest cell of a complete group, and to a spare flop
set spare_reach 30.0
set spare_flop_reach 60.0

# Groups are placed this far inside the reach, for the group's own size and its legalization
set spare_allowance 4.0

# Spots of the rows, this far apart in x and y (in whole rows), that must lie in reach as the logic does
set spare_grid 5.0

# First pass, one group for every tile that holds enough logic
set spare_tile 40.0
set spare_tile_cells 60

# Cells of one group, as kind, cell, count and the level that the inputs are tied to
set spare_mix {
  inv   INVx1_ASAP7_75t_L    2 low
  nand2 NAND2x1_ASAP7_75t_L  2 high
  and2  AND2x2_ASAP7_75t_L   2 high
  nor2  NOR2x1_ASAP7_75t_L   1 low
  nor3  NOR3x1_ASAP7_75t_L   1 low
  aoi21 AOI21x1_ASAP7_75t_L  1 low
  oai21 OAI21x1_ASAP7_75t_L  1 low
  mux   AO22x1_ASAP7_75t_L   1 low
  buf   BUFx4_ASAP7_75t_L    2 low
}
set spare_ties {tielo TIELOx1_ASAP7_75t_L L low tiehi TIEHIx1_ASAP7_75t_L H high}

# Flop of the groups that hold one, with the level of its data input
set spare_flop {flop DFFHQNx1_ASAP7_75t_L low}
