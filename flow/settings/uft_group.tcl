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
# clk and rst_n stand between the learn and command pins, 59 um from the
# west corner. At the east corner the synchronous reset missed its 364 ps
# by 26 ps and the clock tree was 420 ps deep. Here the reset paths meet
# timing and the tree is 340 ps deep.
set PIN_PLAN             {south req_ rsp_ mnt_learn_ clk rst_n mnt_ cfg_ scan_en test_mode scan_in scan_out}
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

# ---------------------------------------------------------------- clock tree
# SLVT tree cells: with RVT the tree reached the registers after 334 ps at
# SS, with the same clusters in SLVT after 210 to 240 ps (R20, R21). The
# tree is built without looking at the data paths, because the timing-driven
# tree spent skew on purpose and spread 40 ps once routed, against 26.
set CTS_WIRE_LAYER       M5
set CTS_BUFFERS          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set CTS_ROOT_BUFFER      BUFx12_ASAP7_75t_SL
set CTS_CLUSTER_SIZE     24
set CTS_CLUSTER_DIAMETER 40
set CTS_NDR              half
set CTS_NO_TIMING        1
set SRAM_MASTERS         fakeram_256x128
set SRAM_CLOCK_PIN       clk
# The plan's lead of 50 ps was tried: at 30 ps the write paths into the
# macros lost 30 ps at the slow corner (WNS -39 ps, TNS -5,990 ps) for 6
# fewer hold cells. At 10 ps they keep their slack and the macros' 50 ps
# hold still needs few delay cells.
set SRAM_CLOCK_LEAD      10
set SRAM_CLOCK_BUFFER    BUFx3_ASAP7_75t_SL
set SRAM_BUFFER_PS       20
set SRAM_TAP_PS_PER_UM   0.2
set SRAM_TAP_TRIES       16
# Each bank is fitted at SS and FF against its own 286 registers. Fitted at
# FF alone against all registers, the banks of the far pairs took their
# clock up to 98 ps early at SS (R20). The bank buffer is a BUFx3: next to
# the east banks the supply is weakest, and a BUFx4 there dropped VDD by
# 0.504% in sign-off (R22), against 0.416% with the BUFx3.
set SRAM_TAP_LEAVES      own
set SRAM_TAP_PASSES      2
set SRAM_TAP_TOLERANCE   8
set SRAM_TAP_REACH_UM    160
set SRAM_BRANCH_REACH_UM 300
set SRAM_BRANCH_SOURCES  4
set SRAM_BRANCH_ROUNDS   4
set SRAM_BRANCH_SPACING_UM 60
set SRAM_BRANCH_REPEATER BUFx12_ASAP7_75t_SL
set SRAM_BRANCH_PS_PER_UM {0.8 0.5}
set SRAM_DELAY_STAGES    40
set SRAM_DELAY_CELLS     {HB4xp67_ASAP7_75t_R 20  HB4xp67_ASAP7_75t_SL 24  BUFx2_ASAP7_75t_R 4  BUFx2_ASAP7_75t_SL 4}

# ---------------------------------------------------------------- repair
# The typical corner is repaired too, because sign-off found input hold
# 0.8 ps short there with the slow and fast corners alone. Hold is repaired
# once, on global routes: after the tree it was repaired on placement
# estimates, and the setup repair on global routes then resized and took out
# what it added (R20). Delay cells serve hold repair, which then needs
# fewer cells (R21). The margin is sign-off's 5 ps plus
# the difference that sign-off's port reference made at the input ports
# (flow 10.0 ps at FF, sign-off 5.8 ps, R21).
set REPAIR_CORNERS       {SS TT FF}
set SETUP_MARGIN         10
set HOLD_AT_CTS          0
set HOLD_MARGIN          12
set HOLD_CELLS           {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set SLEW_MARGIN          10
set CAP_MARGIN           10
set CASE_HOLDS           {scan_en 0 test_mode 0}
set PORT_BUFFER          BUFx4f_ASAP7_75t_SL
set PORT_BUFFER_SKIP     {clk hclk scan_en test_mode}

# ---------------------------------------------------------------- hold trim
# On the routed group every corner is measured alone, as sign-off does, and
# each hold cell comes off whose endpoint keeps TRIM_HOLD_MARGIN at all three
# (flow/hold_trim.tcl). The margin leaves sign-off's 5 ps and the 4 to 6 ps
# by which hold in a block reads worse in flat timing.
set TRIM_HOLD_ALL        1
set TRIM_SETUP_TARGET    100
set TRIM_HOLD_MARGIN     10

# ---------------------------------------------------------------- hold fix
# Ends still under HOLD_FIX_MARGIN on the extracted routes get a delay cell
# before their pin, round by round (flow/hold_fix.tcl). A scan link without
# a hold cell, between two leaves 28 ps apart, came out of the trim at
# -3.2 ps at FF (R26). A pin takes a cell only with HOLD_FIX_SETUP_MARGIN
# of setup left after the cell's HOLD_FIX_CELL_SETUP at SS.
set HOLD_FIX_METHOD       pins
set HOLD_FIX_ROUNDS       3
set HOLD_FIX_MARGIN       10
set HOLD_FIX_SETUP_MARGIN 30
set HOLD_FIX_CELL_SETUP   40

# ---------------------------------------------------------------- routing
# A quarter of each layer is held back in global routing. M6 over the banks
# holds most of what overflows that share, all within its real tracks, and
# detailed routing ends without a marker, so no layer is held back more.
set CLOCK_LAYERS         M4-M6
set ROUTE_ADJUSTMENTS    {M2-M6 0.25}
set ROUTE_OVERFLOW       0
set ROUTE_END_ITERATION  64
set FILL_CELLS           {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
set SPEF_CORNERS         {SS TT FF}

# ---------------------------------------------------------------- pictures
set PICTURE_WIDTH        1600
