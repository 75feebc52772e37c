# Spare groups, at both levels

# Contents of a group, from the kinds and sizes that both netlists use most, all RVT. The tie cell
# holds every input of its group low, and is not counted as a spare.
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_cells {
    inv1  INVx1_ASAP7_75t_R
    inv2  INVx2_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    and2  AND2x2_ASAP7_75t_R
    or2   OR2x2_ASAP7_75t_R
    xor2  XOR2x2_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    sdfh  SDFHx1_ASAP7_75t_R
}

# Amount and reach
set spare_fraction 0.01
set spare_reach    25.0
# A group spreads over a few rows and a few microns, so its point is planned this much nearer.
set spare_spread   4.0

# Shortest row piece that takes a group. The top's corridors beside the PLL's keep-out keep only
# 3.8 um of rows, since the partitions' tap halo takes 2.16 um of their 6 um, so the top takes pieces
# from 3 um, with the group's point at the middle of a piece shorter than the planner's margins.
set spare_narrowest(part) 5.0
set spare_narrowest(top)  3.0

# Fill taken by a spare: only RVT fill, so that no cell lands among another flavour's implant
set spare_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set spare_search     10.0

# Distance kept from each die edge. The partition's abstract takes metal and cuts from a 2 um band
# along every edge, so its spares and their tie wires keep twice that away.
set spare_edge_keep(part) 4.0
set spare_edge_keep(top)  2.16
