export DESIGN_NAME     = hdrparse
export DESIGN_NICKNAME = hdrparse
export PLATFORM        = ihp-sg13g2

HDRPARSE_HOME   := $(abspath $(dir $(DESIGN_CONFIG))..)
HDRPARSE_RTL    ?= $(HDRPARSE_HOME)/rtl
HDRPARSE_CONFIG ?= full

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(HDRPARSE_RTL)/*.sv))
export SDC_FILE           = $(HDRPARSE_HOME)/constraints/hdrparse.sdc
export ABC_AREA           = 1
export ABC_CLOCK_PERIOD_IN_PS = 8800

ifeq ($(HDRPARSE_CONFIG),reduced)
export VERILOG_TOP_PARAMS = NUM_RULES 1 COUNT_W 16 DESC_DEPTH 1 MAX_IHL 5 IPV6 0 HASH 0
export SPARE_CLUSTERS     = 22
else
export SPARE_CLUSTERS     = 72
endif

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# FLOORPLAN
export CORE_UTILIZATION = 55
export MAKE_TRACKS      = $(HDRPARSE_HOME)/flow/tracks.tcl

# PLACEMENT
export PLACE_DENSITY        = 0.68
export HOLD_SLACK_MARGIN    = 0.05
ifneq ($(wildcard $(HDRPARSE_HOME)/../common/spares.tcl),)
export POST_GLOBAL_PLACE_TCL = $(HDRPARSE_HOME)/flow/spares.tcl
endif

# CLOCK TREE
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export HDRPARSE_SDC           = $(SDC_FILE)
export POST_CTS_TCL           = $(HDRPARSE_HOME)/flow/post_cts.tcl

# ROUTING
export FASTROUTE_TCL = $(HDRPARSE_HOME)/flow/fastroute.tcl

# FINISHING
export USE_FILL   = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
