# ----------------------------------------------------------------------------
# uft_top.tcl : layout settings of the shared top
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- design
set DESIGN_NAME          uft_top
set PLATFORM_DIR         $::env(FLOW_HOME)/platforms/asap7
set VT_FLAVOURS          {R L SL}
set MACRO_LEFS           "$PLATFORM_DIR/lef/fakeram_256x64.lef"
set MACRO_LIBS           "$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib"
set BLOCK_LEFS           "$::env(BUILD_ROOT)/uft_group/uft_group.lef"
set BLOCK_LIBS           "$::env(BUILD_ROOT)/uft_group/uft_group_@CORNER@.lib"

# ---------------------------------------------------------------- floorplan
set FLOORPLAN_STYLE      groups
set GROUP_MASTER         uft_group
set GROUP_COUNT          4
set GROUP_CHANNEL_UM     10.0
set WEST_COLUMN_UM       25.0
# The result banks block M1 to M4 for 42 um of the strip height. At 50 um
# the wires into the groups' south pins above them overflowed global
# routing fourfold, and at 58 um they fit.
set SOUTH_STRIP_UM       58.0
set EAST_MARGIN_UM       0.0
set NORTH_MARGIN_UM      0.0
set RESULT_MASTER        fakeram_256x64
set RESULT_BANKS         4
set RESULT_CENTRE        0.56
set RESULT_CHANNEL_UM    12.0
set RESULT_GAP_UM        4.0
set RESULT_LIFT_UM       4.0
set MACRO_HALO_UM        1.0
set MACRO_EVEN_ORIENT    MY
set MACRO_ODD_ORIENT     R0
set TAP_DISTANCE_UM      25
set TAP_ROW_MIN_UM       14.0

# ---------------------------------------------------------------- pins
set PIN_PLAN             {south key_ res_ lrn_ west clk rst_n hclk ahb_ irq scan_en test_mode scan_in scan_out}
set PIN_CENTRES          {key_ 0.42 res_ 0.56 lrn_ 0.80}
set PIN_LAYERS_V         {M5 M3}
set PIN_LAYERS_H         {M4 M6}
set PIN_PITCH_UM         0.432
set PIN_CORNER_UM        2.0

# ---------------------------------------------------------------- grid
set MIN_ROUTING_LAYER    M2
set MAX_ROUTING_LAYER    M7
set SUPPLY_PIN_LAYER     M9
set GRID_RAILS           {M1 M2}
set GRID_STRAPS          {M5 0.120 5.4 0.300  M7 0.544 10.8 2.0  M8 1.600 40.0 10.0  M9 1.600 40.0 10.0}
set GRID_CONNECTS        {M1 M2 -  M2 M5 -  M5 M8 -  M7 M8 -  M8 M9 {-cut_pitch 0.114}}
set GRID_MACROS          {uft_group M6 M7 {-cut_pitch {0.08 0.08}}  fakeram_256x64 M4 M5 -}
set EXTRA_LAYER_RC       {M8 8.4e-3 M9 8.9e-3}

# ---------------------------------------------------------------- scan
set SCAN_CHAINS          {clk 3 hclk 1}
set SCAN_FIRST_PORT      16
set SYNC_PATTERNS        {u_sync_ u_reset_sync}
set SCAN_BAND_UM         5.4

# ---------------------------------------------------------------- placement
set PLACE_DENSITY        0.35
set SCAN_ENABLE_FANOUT   24
set SCAN_ENABLE_BUFFER   BUFx4_ASAP7_75t_R
set SPARE_NEAR           {}
set SPARE_TIE            TIELOx1_ASAP7_75t_R
set SPARE_CELLS          {}

# ---------------------------------------------------------------- pictures
set PICTURE_WIDTH        4000
