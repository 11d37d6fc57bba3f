# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of the ECO-ready base with spare cells
#               (release 1.4)
# ----------------------------------------------------------------------------
# Read after flow/settings.tcl and flow/release_1_3/settings.tcl, so a line
# here wins over theirs. One 'set name value' a line, since
# scripts/check_floorplan.py and scripts/check_spares.py read them too. The
# die, the pins, the macros, the grid, the macro clock gates and the repair
# margins are release 1.3's.

# ----------------------------------------------------------------------------
# Spare group
# ----------------------------------------------------------------------------
# Fourteen RVT cells, as pairs of a name inside the group and a master. A
# spare instance is named spare_gNN_NAME, NN being its group.
set spare_prefix                 spare_g
set spare_group_cells            {flop_0 SDFHx1_ASAP7_75t_R flop_1 SDFHx1_ASAP7_75t_R nand_0 NAND2x1_ASAP7_75t_R nand_1 NAND2x1_ASAP7_75t_R nor_0 NOR2x1_ASAP7_75t_R nor_1 NOR2x1_ASAP7_75t_R inv_0 INVx2_ASAP7_75t_R inv_1 INVx2_ASAP7_75t_R aoi_0 AOI22x1_ASAP7_75t_R oai_0 OAI22x1_ASAP7_75t_R xor_0 XOR2x2_ASAP7_75t_R buf_0 BUFx4_ASAP7_75t_R tie_lo TIELOx1_ASAP7_75t_R tie_hi TIEHIx1_ASAP7_75t_R}
set spare_tie_low                tie_lo
set spare_tie_high               tie_hi
# Gates whose inputs all sit on the group's TIEHI; every other gate input,
# and each flop's D, sits on its TIELO. Each tie so drives at least one gate.
set spare_high_gates             {nand_0 nand_1 oai_0}
set spare_flop_data_pin          D
set spare_flop_scan_pin          SI
set spare_flop_enable_pin        SE
set spare_flop_clock_pin         CLK
set spare_flop_output_pin        QN

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every point of every standard-cell row lies within spare_reach_um
# (Manhattan) of a group's centre. Groups are first set on a staggered grid
# whose diamonds of spare_grid_um tile the core, then added where a row is
# still out of reach. A group folds over up to spare_max_rows rows where a
# channel is narrower than its 7.236 um, and each fold costs
# spare_fold_cost_um in the choice of a place. A flop, whose M2 may not stand
# under a via stack of the power grid, moves up to spare_shift_sites sites
# along its row to keep clear. Sample points lie spare_sample_um apart along
# each row.
set spare_reach_um               20.0
set spare_grid_um                19.0
set spare_search_um              12.0
set spare_shift_sites            40
set spare_max_rows               4
set spare_fold_cost_um           2.0
set spare_sample_um              1.0
set spare_max_groups             60

# ----------------------------------------------------------------------------
# Spare flops on the tree
# ----------------------------------------------------------------------------
# The tree stage hangs each spare flop's clock pin on a leaf net of clk with
# room under the fanout limit, within the first of spare_clock_reach_um that
# has one: a free-running leaf where one is in that reach, else a gated one,
# and of those the one whose arrival, with spare_clock_ps_per_um for the wire
# to the flop, lies nearest the registers' mean. A leaf takes at most
# spare_flops_per_leaf spare flops, so that no leaf gathers long wires. A
# spare flop that then arrives outside the registers' window moves, in up to
# spare_clock_rounds rounds, by its own measured cost a micron of wire, to a
# leaf predicted inside the window, chosen in the same order of reaches and
# kinds.
set spare_clock_reach_um         {20.0 40.0}
set spare_clock_ps_per_um        0.5
set spare_flops_per_leaf         2
set spare_clock_rounds           6
