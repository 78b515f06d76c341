export DESIGN_NAME     = pktbuf
export DESIGN_NICKNAME = pktbuf
export PLATFORM        = ihp-sg13g2

PKTBUF_HOME   := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR       = $(PKTBUF_HOME)/flow
SRAM_HOME      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM           = RM_IHPSG13_2P_256x16_c2_bm_bist
PKTBUF_CONFIG ?= full

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
PKTBUF_RTL            ?= $(PKTBUF_HOME)/rtl
export VERILOG_FILES          = $(sort $(wildcard $(PKTBUF_RTL)/*.sv))
export SDC_FILE               = $(PKTBUF_HOME)/constraints/pktbuf.sdc
export PKTBUF_SDC             = $(SDC_FILE)
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 6000

# MACROS
export ADDITIONAL_LEFS      = $(SRAM_HOME)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_HOME)/gds/$(SRAM).gds
export ADDITIONAL_LIBS      = $(SRAM_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS              = slow fast

# FLOORPLAN
export REMOVE_ABC_BUFFERS  = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export SRAM_CHANNEL        = 12
export MACRO_PLACE_HALO    = 2 2
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_MOVE_SEQUENCE    = sizedown,sizeup,swap,clone,split
export TNS_END_PERCENT        = 100

# REPAIR
# Hold repair uses buffers only. The delay cells' slow edges broke the SRAM inputs' 0.6 ns
# slew limit, and repair after global routing does not revisit them.
export DONT_USE_CELLS += sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export CAP_MARGIN      = 20
export SLEW_MARGIN     = 20

# ROUTING
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# FINISHING
export FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1

# CONFIGURATIONS
ifeq ($(PKTBUF_CONFIG),reduced)
export VERILOG_TOP_PARAMS = QUEUES 2 BANKS 1 DATA_WIDTH 16 DESC_DEPTH 2 COUNT_WIDTH 4
export DIE_AREA           = 0 0 535 435
export CORE_AREA          = 17.5 17.5 517.5 417.5
export SPARE_CLUSTERS     = 9
else
export DIE_AREA           = 0 0 1835 875
export CORE_AREA          = 17.5 17.5 1817.5 857.5
export SPARE_CLUSTERS     = 96
endif
