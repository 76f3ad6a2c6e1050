# ----------------------------------------------------------------------------
# uft_group.tcl : layout settings of the bank-group partition
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- design
set DESIGN_NAME          uft_group
set PLATFORM_DIR         $::env(FLOW_HOME)/platforms/asap7
set VT_FLAVOURS          {R L SL}
set MACRO_LEFS           "$PLATFORM_DIR/lef/fakeram_256x128.lef"
set MACRO_LIBS           "$PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib"

# ---------------------------------------------------------------- floorplan
# Cells and taps at routing: 3,700 um2 placed from the first full netlist
# (4,813 scan flops), plus about 16% for the clock tree, hold and repair.
set CORE_UTILIZATION     0.50
set CELL_AREA_UM2        4300
set FLOORPLAN_STYLE      pairs
set MACRO_MASTER         fakeram_256x128
set MACRO_PAIRS          4
set PAIRS_PER_ROW        2
set CHANNEL_UM           35.0
set SPINE_UM             24.0
set SOUTH_BAND_UM        10.0
set MACRO_HALO_UM        1.0
set MACRO_EVEN_ORIENT    MY
set MACRO_ODD_ORIENT     R0
set TAP_DISTANCE_UM      25
set TAP_ROW_MIN_UM       14.0

# ---------------------------------------------------------------- pins
set PIN_PLAN             {south req_ rsp_ mnt_ cfg_ clk rst_n scan_en test_mode scan_in scan_out}
set PIN_LAYERS_V         {M5 M3}
set PIN_LAYERS_H         {M4 M6}
set PIN_PITCH_UM         spread
set PIN_CORNER_UM        2.0

# ---------------------------------------------------------------- grid
set MIN_ROUTING_LAYER    M2
set MAX_ROUTING_LAYER    M6
set SUPPLY_PIN_LAYER     M6
set GRID_RAILS           {M1 M2}
set GRID_STRAPS          {M3 0.090 10.8 1.0  M5 0.120 5.4 0.300  M6 0.288 5.4 0.513}
# The rails also join the M5 straps directly: with M2 to M3 alone no rail
# vias were made and the cell rows were cut off from the grid.
set GRID_CONNECTS        {M1 M2 -  M2 M3 -  M2 M5 -  M3 M5 -  M5 M6 -}
set GRID_MACROS          {fakeram_256x128 M4 M5 -}

# ---------------------------------------------------------------- scan
set SCAN_CHAINS          {clk 4}
set SCAN_FIRST_PORT      0
set SYNC_PATTERNS        {u_sync_ u_reset_sync}
set SCAN_BAND_UM         5.4

# ---------------------------------------------------------------- placement
# Cells fill about a quarter of the free area. At a target of 0.50 they
# crowd the spine and the south channels and leave the north ones empty.
# 0.35 puts logic beside the north banks and lowers the top 5% of
# horizontal routing demand from 1.10 to 0.92 of capacity.
set PLACE_DENSITY        0.35
set SCAN_ENABLE_FANOUT   24
set SCAN_ENABLE_BUFFER   BUFx4_ASAP7_75t_R
set SPARE_NEAR           u_hit_select
set SPARE_TIE            TIELOx1_ASAP7_75t_R
set SPARE_CELLS          {NAND2x1 8 NOR2x1 8 INVx1 8 AO22x1 4 OAI21x1 4}

# ---------------------------------------------------------------- pictures
set PICTURE_WIDTH        1600
