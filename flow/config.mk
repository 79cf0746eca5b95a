# Heather-AQM ORFS settings

HEATHER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export HEATHER_ROOT
HEATHER_VIEWS ?= $(HEATHER_ROOT)/build/flow/views
export HEATHER_VIEWS

export DESIGN_NAME = heather_aqm
export DESIGN_NICKNAME = heather_aqm
export PLATFORM = sky130hd

# Design sources
HEATHER_RTL = clock_gate sync_2ff reset_sync sram_512x32 sram_256x32 enqueue_front \
              queue_state descriptor_store aqm_decide pi_update drain_rate dequeue_front \
              csr ahb_slave heather_aqm
export VERILOG_FILES ?= $(foreach unit,$(HEATHER_RTL),$(HEATHER_ROOT)/rtl/$(unit).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(HEATHER_ROOT)/flow/heather_aqm_flow.sdc

# Clock target of the flow
# The base is placed and repaired against the stepping-B period, so that a
# small ECO can close 81.92 MHz later; sign-off reads 12.6 ns.
export CORE_CLK_PERIOD ?= 12.2

# Macro views
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(HEATHER_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(HEATHER_VIEWS)/$(macro)_tt_025C_1v80.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# Corners
HD_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(HD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
                        $(foreach macro,$(SRAM_MACROS),$(HEATHER_VIEWS)/$(macro)_ss_100C_1v60.lib)
export FAST_LIB_FILES = $(HD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                        $(foreach macro,$(SRAM_MACROS),$(HEATHER_VIEWS)/$(macro)_ff_n40C_1v95.lib)

# Run control
export NUM_CORES ?= 8
export OR_SEED ?= 7
export SKIP_REPORT_METRICS ?= 0

# Synthesis
# Synthesis maps against the slow corner (flow.mk passes LIB_FILES), with
# ABC timed for the flow period.
export ABC_CLOCK_PERIOD_IN_PS ?= 12200
export ABC_AREA ?= 0
export SYNTH_HIERARCHICAL = 0

# Map adders through ABC, not the platform's full-adder map: the map built
# 24-bit ripple chains of fa_1 cells (1.2 ns a bit at ss), which gave the
# worst path of the first placement (-10.2 ns in the queue-state merge).
export ADDER_MAP_FILE :=

# Floorplan outline
# Derived at RTL freeze in the plan's outline section: 678,316 um2 of placed
# cells at exactly 44% of the free area, plus macros and keep-out, gives a
# core of about 3.71 mm2, here 2200 x 1688 um in a die of 2220 x 1708 um.
export CORE_WIDTH ?= 2200
export CORE_HEIGHT ?= 1688
export CORE_MARGIN_UM ?= 10
export KEEPOUT_SIZE ?= 300

# Macro rows (flow/macro_place.tcl)
# Outer channels hold only the write-port drivers and repair buffers, so
# 30 um serves; the second run of this floorplan used 35% and 58% of their
# tracks at 50 um. The least gap beside a macro is MACRO_GAP, the north
# row's east-end gap at least MACRO_EAST_GAP. QS0 and QS1 stand at the
# centre band's ends, MACRO_SIDE_CHANNEL from the west and east core edges,
# with a south strip of MACRO_END_SOUTH_STRIP below them. The last
# MACRO_MOUTH_WIDTH of the north strips is kept free of logic.
export MACRO_OUTER_CHANNEL ?= 30
export MACRO_GAP ?= 36
export MACRO_EAST_GAP ?= 30
export MACRO_SIDE_CHANNEL ?= 30
export MACRO_END_SOUTH_STRIP ?= 180
export MACRO_MOUTH_WIDTH ?= 100

# Rows stop 2 um from the macros
# With 4 um the first row above FS1's north edge lay 6.9 um from its four
# adjacent addr1 pins there, so one of their drivers could not come within
# 10 um (10.0 to 11.9 um in runs d1 to d6); with 2 um the farthest is 7.1 um.
export MACRO_HALO ?= 2
DIE_WIDTH = $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_UM)" | bc)
DIE_HEIGHT = $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_UM)" | bc)
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
                   $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_UM)" | bc) \
                   $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_UM)" | bc)

# Floorplan scripts
export PRE_FLOORPLAN_TCL = $(HEATHER_ROOT)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(HEATHER_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HEATHER_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL = $(HEATHER_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(HEATHER_ROOT)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Pins
export PRE_IO_PLACEMENT_TCL = $(HEATHER_ROOT)/flow/pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
# Timing-driven global placement stalled in its first repair_design for
# 30 minutes at 42,000 nets; placement without it and repair after detailed
# placement finished in 15 minutes with a better slack.
export PLACE_DENSITY ?= 0.56
export GPL_TIMING_DRIVEN ?= 0

# Place without routability inflation
# On this floorplan the placer's congestion estimate found 61% of its tiles
# over and inflated the cells by 40%, which packed the rest of the centre
# band; global placement fills 50% of the free rows, so a target density of
# 0.56 spreads the cells evenly instead.
export GPL_ROUTABILITY_DRIVEN ?= 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HEATHER_ROOT)/flow/first_place.tcl
export POST_GLOBAL_PLACE_TCL = $(HEATHER_ROOT)/flow/release_trees.tcl
export PRE_DETAIL_PLACE_TCL = $(HEATHER_ROOT)/flow/tie_padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(HEATHER_ROOT)/flow/post_place_repair.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN ?= 0.0

# Clock tree and routing settings
# They live apart, so that a change there redoes only the stages after placement.
include $(HEATHER_ROOT)/flow/route.mk
