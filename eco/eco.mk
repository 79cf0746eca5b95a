# Heather-AQM stepping B and hand-off views

# Stepping B
# The ECO starts from the routed and signed-off base database, and each
# round starts from the one before. The last round becomes flow variant b.
ECO_VARIANT = b
ECO_BASE_VARIANT ?= base
ECO_PERIOD = 12.207
ECO_ROUNDS ?= 1
ECO_TOUCH_LIMIT_PCT ?= 3
# Nets of cells this close to a changed cell are routed again (eco_round.tcl)
ECO_NEIGHBOUR_UM ?= 3
# The changed nets' incremental global routes keep to the grid's
# capacities, and none may cross an SRAM (eco/eco_round.tcl,
# eco/macro_crossing.tcl). With unlimited capacity, which rounds before
# took so that changed nets would not go round the macro rows, the round
# on run n17's final database sent ten of FS0's write-data nets over FS0
# on li1 and stopped (runs/stepping_b.rst).
ECO_GRT_INFINITE_CAP ?= 0
# Setup repair resizes, swaps pins and clones, but neither buffers nor
# removes buffers. On the final databases of runs r3 and n4, repair_timing
# with either stopped with RSZ-0074 (a net's global route reached one of
# its pins; on n4 net1169, then deq_flow_c1[2] and chain_tree_net6201 with
# the scan controls held). A fresh global route of every net before the
# repair, and keeping the net and then its driver, did not stop it. The
# closure round on n4's route before fill (5_route.odb) got only warnings
# (RSZ-0075) on the same nets and buffered elsewhere.
ECO_SETUP_ARGS ?= -skip_buffering -skip_buffer_removal
# Setup is repaired to a margin over the round's own timing, since the
# changed and rerouted nets come out slower once routed and extracted. On
# run n17's final database, with the platform's wire values, the repair
# ended at -0.172 ns with no margin (42 instances; the same round on n16
# signed off at -0.268 ns), at +0.034 ns with 0.3 ns (293 instances) and at
# +0.028 ns with 0.5 ns (524 instances); with the capacitance scale below
# and 0.3 ns, at 0.000 ns (330 instances), and with the grid's capacities
# and the kept cells (below and eco/stepping_b_round.tcl) as committed, at
# -0.014 ns (346 instances; runs/stepping_b.rst).
ECO_SETUP_MARGIN_NS ?= 0.3
# The changed nets' estimates take the slow corner's wire capacitance
# scaled so that estimates agree with the base's extraction
# (eco/stepping_b_round.tcl)
ECO_EST_C_SCALE ?= 1.07
ECO_BASE_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/heather_aqm

ECO_BASE_RESULTS = $(FLOW_WORK)/results/sky130hd/heather_aqm/$(ECO_BASE_VARIANT)
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/heather_aqm/$(ECO_VARIANT)
ECO_KEYS = $(FLOW_WORK)/keys/$(ECO_VARIANT)
ECO_ORFS = $(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) CORE_CLK_PERIOD=$(ECO_PERIOD)

# Corners
# Parasitics are extracted with the kit's rules, slow with the largest RC
# and fast with the smallest. The SRAMs take the run-time views.
TIMING_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_CORNERS = ss_100C_1v60 ff_n40C_1v95
TIMING_RC_ss_100C_1v60 = max
TIMING_RC_tt_025C_1v80 = nom
TIMING_RC_ff_n40C_1v95 = min
timing_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(TIMING_RC_$(1)).calibre
timing_libs = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
              $(FLOW_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_$(1).lib \
              $(FLOW_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_$(1).lib

# Parasitics and slack of one corner, and its timing model when named
# Arguments: corner, database, SPEF, SDC files, Liberty or nothing, log,
# and settings for the session.
corner_timing = { $(7) CORNER_NAME=$(1) CORNER_DB=$(2) CORNER_SPEF=$(3) CORNER_SDC="$(4)" \
  CORNER_LIBERTY="$(5)" CORNER_LIBS="$(call timing_libs,$(1))" CORNER_RULES=$(call timing_rules,$(1)) \
  HEATHER_ROOT=$(FLOW_ROOT) openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
  $(FLOW_ROOT)/eco/corner_timing.tcl > $(6) 2>&1 || { tail -n 20 $(6); false; }; } && \
  grep "^corner_timing:\|^worst slack\|^tns" $(6)

# Inputs of each round
ECO_SETTINGS = $(ECO_VARIANT) $(ECO_BASE_VARIANT) $(ECO_PERIOD) $(ECO_TOUCH_LIMIT_PCT) $(ECO_SETUP_ARGS) $(ECO_NEIGHBOUR_UM) $(ECO_GRT_INFINITE_CAP) \
               $(ECO_SETUP_MARGIN_NS) $(ECO_EST_C_SCALE) \
               $(FLOW_HOME) $(PDK_ROOT)
ECO_ROUND_INPUTS = $(ECO_ROUND_SCRIPTS) $(FLOW_ROOT)/eco/route_attempts.sh $(FLOW_ROOT)/eco/corner_timing.tcl \
                   $(FLOW_ROOT)/eco/stepping_b_round.tcl \
                   $(FLOW_ROOT)/eco/heather_aqm_b_flow.sdc $(FLOW_ROOT)/constraints/heather_aqm_b_func.sdc \
                   $(FLOW_ROOT)/constraints/heather_aqm_func.sdc $(FLOW_ROOT)/constraints/heather_aqm_crossings.sdc \
                   $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/route.mk $(FLOW_ROOT)/flow/pre_global_route.tcl $(FLOW_ROOT)/flow/repair_modes.tcl \
                   $(FLOW_ROOT)/flow/dont_use.tcl $(FLOW_ROOT)/flow/tie_padding.tcl

# One round
# Arguments: round, prerequisites, input files of its key, database,
# parasitics folder, and a command that runs first.
define ECO_ROUND_RULES
$(ECO_KEYS)/round_$(1).key: $(2) flow-key-force
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py $$@ --text "$(ECO_SETTINGS)" $(ECO_ROUND_INPUTS) $(3)

$(ECO_RESULTS)/round_$(1)/round.done: $(ECO_KEYS)/round_$(1).key
	rm -rf $(ECO_RESULTS)/round_$(1)
	mkdir -p $(ECO_RESULTS)/round_$(1)
	cp $(ECO_ROUND_SCRIPTS) $(ECO_RESULTS)/round_$(1)/
	$(6)
	ECO_ROUND=$(1) ECO_INPUT_DB=$(4) ECO_INPUT_PARASITICS=$(5) ECO_ROUND_DIR=$(ECO_RESULTS)/round_$(1) \
	  ECO_SDC=$(FLOW_ROOT)/eco/heather_aqm_b_flow.sdc ECO_ANTENNA_ARGS= ECO_DESIGN_ARGS= ECO_CLOCK_BALANCE=0 ECO_GRT_INFINITE_CAP=$(ECO_GRT_INFINITE_CAP) \
	  ECO_TOUCH_LIMIT_PCT=$(ECO_TOUCH_LIMIT_PCT) ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" ECO_NEIGHBOUR_UM=$(ECO_NEIGHBOUR_UM) \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN_NS) ECO_EST_C_SCALE=$(ECO_EST_C_SCALE) \
	  ECO_PLATFORM_FASTROUTE_TCL=$(FLOW_HOME)/platforms/sky130hd/fastroute.tcl \
	  $(ECO_ORFS) FASTROUTE_TCL=$(FLOW_ROOT)/eco/stepping_b_round.tcl \
	  run RUN_SCRIPT=$(ECO_RESULTS)/round_$(1)/eco_round.tcl RUN_LOG_NAME_STEM=eco_round_$(1)
	ECO_ROUND=$(1) ECO_ROUND_DIR=$(ECO_RESULTS)/round_$(1) ECO_TOUCH_LIMIT_PCT=$(ECO_TOUCH_LIMIT_PCT) \
	  $(FLOW_ROOT)/eco/route_attempts.sh $(ECO_RESULTS)/round_$(1) eco_route_$(1) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_RESULTS)/round_$(1)/eco_route.tcl
	$(foreach corner,$(ECO_CORNERS),$(call corner_timing,$(corner),$(ECO_RESULTS)/round_$(1)/eco.odb,$(ECO_RESULTS)/round_$(1)/$(corner).spef,$(FLOW_ROOT)/eco/heather_aqm_b_flow.sdc,,$(ECO_RESULTS)/round_$(1)/$(corner).log) &&) true
	touch $$@
endef

# The first round reads the parasitics of the base's sign-off run
$(eval $(call ECO_ROUND_RULES,1,$(ECO_BASE_RESULTS)/6_final.gds,$(ECO_BASE_RESULTS)/6_final.odb,$(ECO_BASE_RESULTS)/6_final.odb,$(ECO_BASE_SIGNOFF)/parasitics,$(FLOW_PYTHON) $(FLOW_ROOT)/eco/check_parasitics.py $(ECO_BASE_SIGNOFF) $(ECO_BASE_RESULTS)/6_final.odb $(ECO_CORNERS)))

# Later rounds read the parasitics extracted after the round before
$(foreach round,$(wordlist 2,$(ECO_ROUNDS),1 2 3 4 5 6 7 8 9),$(eval $(call ECO_ROUND_RULES,$(round),$(ECO_RESULTS)/round_$(word $(round),0 1 2 3 4 5 6 7 8)/round.done,$(ECO_KEYS)/round_$(word $(round),0 1 2 3 4 5 6 7 8).key,$(ECO_RESULTS)/round_$(word $(round),0 1 2 3 4 5 6 7 8)/eco.odb,$(ECO_RESULTS)/round_$(word $(round),0 1 2 3 4 5 6 7 8),)))

# Final database, reports and GDS of the last round
# ORFS writes 6_final from 6_1_fill, and the netlist stays the base's.
$(ECO_KEYS)/final.key: $(ECO_RESULTS)/round_$(ECO_ROUNDS)/round.done flow-key-force
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py $@ --text "$(ECO_ROUNDS)" $(ECO_KEYS)/round_$(ECO_ROUNDS).key

$(ECO_RESULTS)/6_final.gds: $(ECO_KEYS)/final.key
	cp $(ECO_RESULTS)/round_$(ECO_ROUNDS)/eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/round_$(ECO_ROUNDS)/eco.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	@for round in $(wordlist 1,$(ECO_ROUNDS),1 2 3 4 5 6 7 8 9); do \
	  echo "eco-b: $$(tail -n 1 $(ECO_RESULTS)/round_$$round/changes.txt)"; \
	done

# Design description at the stepping-B period
# The bench, the power workload and the target of the sign-off run take
# core_clk from it, and it names the stepping-B constraints.
$(ECO_RESULTS)/design.json: $(FLOW_ROOT)/design.json $(FLOW_ROOT)/eco/stepping_b_design.py
	mkdir -p $(ECO_RESULTS)
	$(FLOW_PYTHON) $(FLOW_ROOT)/eco/stepping_b_design.py $< $@ --period $(ECO_PERIOD) \
	  --sdc constraints/heather_aqm_b_func.sdc constraints/heather_aqm_crossings.sdc

.PHONY: eco-b views
eco-b: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/design.json

# Hand-off views
# Each revision gets its GDS, LEF abstract, netlist, SPEF and Liberty at
# every corner, and the SDC of each mode. Functional mode holds the scan
# controls, as sign-off does. The base reads the functional mode at its
# sign-off period, 12.6 ns.
VIEW_WORK ?= $(FLOW_ROOT)/build/views
VIEW_INPUTS = $(FLOW_ROOT)/eco/view_abstract.tcl $(FLOW_ROOT)/eco/view_sdc.tcl $(FLOW_ROOT)/eco/corner_timing.tcl \
              $(FLOW_ROOT)/constraints/heather_aqm_func.sdc $(FLOW_ROOT)/constraints/heather_aqm_b_func.sdc \
              $(FLOW_ROOT)/constraints/heather_aqm_crossings.sdc $(FLOW_ROOT)/constraints/heather_aqm_shift.sdc
VIEW_SHIFT_SDC = $(FLOW_ROOT)/constraints/heather_aqm_shift.sdc
VIEW_SESSION = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Views of one revision
# Arguments: revision, its results, its functional SDC files, and the
# settings for its sessions.
define VIEW_RULES
.PHONY: views-$(1)
views-$(1): $(VIEW_WORK)/$(1)/views.done

$(VIEW_WORK)/$(1)/views.key: $(2)/6_final.gds flow-key-force
	@$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py $$@ --text "$(1) $(4) $(FLOW_HOME) $(PDK_ROOT)" \
	  $(2)/6_final.odb $(2)/6_final.gds $(VIEW_INPUTS)

$(VIEW_WORK)/$(1)/views.done: $(VIEW_WORK)/$(1)/views.key
	rm -rf $(VIEW_WORK)/$(1)/heather_aqm* $(VIEW_WORK)/$(1)/logs
	mkdir -p $(VIEW_WORK)/$(1)/logs
	cp $(2)/6_final.gds $(VIEW_WORK)/$(1)/heather_aqm.gds
	VIEW_DB=$(2)/6_final.odb VIEW_DIR=$(VIEW_WORK)/$(1) $(VIEW_SESSION) $(FLOW_ROOT)/eco/view_abstract.tcl \
	  > $(VIEW_WORK)/$(1)/logs/abstract.log 2>&1 || { tail -n 20 $(VIEW_WORK)/$(1)/logs/abstract.log; false; }
	$(foreach corner,$(TIMING_CORNERS),$(call corner_timing,$(corner),$(2)/6_final.odb,$(VIEW_WORK)/$(1)/heather_aqm_$(corner).spef,$(3),$(VIEW_WORK)/$(1)/heather_aqm_$(corner).lib,$(VIEW_WORK)/$(1)/logs/$(corner).log,$(4) SCAN_CASE=1) &&) true
	$(4) SCAN_CASE=1 VIEW_DB=$(2)/6_final.odb VIEW_LIBS="$(call timing_libs,ss_100C_1v60)" VIEW_SDC="$(3)" \
	  VIEW_SDC_OUT=$(VIEW_WORK)/$(1)/heather_aqm_func.sdc $(VIEW_SESSION) $(FLOW_ROOT)/eco/view_sdc.tcl \
	  > $(VIEW_WORK)/$(1)/logs/func_sdc.log 2>&1 || { tail -n 20 $(VIEW_WORK)/$(1)/logs/func_sdc.log; false; }
	VIEW_DB=$(2)/6_final.odb VIEW_LIBS="$(call timing_libs,ss_100C_1v60)" VIEW_SDC="$(VIEW_SHIFT_SDC)" \
	  VIEW_SDC_OUT=$(VIEW_WORK)/$(1)/heather_aqm_shift.sdc $(VIEW_SESSION) $(FLOW_ROOT)/eco/view_sdc.tcl \
	  > $(VIEW_WORK)/$(1)/logs/shift_sdc.log 2>&1 || { tail -n 20 $(VIEW_WORK)/$(1)/logs/shift_sdc.log; false; }
	@ls -l $(VIEW_WORK)/$(1)
	touch $$@
endef

$(eval $(call VIEW_RULES,$(ECO_BASE_VARIANT),$(ECO_BASE_RESULTS),$(FLOW_ROOT)/constraints/heather_aqm_func.sdc $(FLOW_ROOT)/constraints/heather_aqm_crossings.sdc,env -u CORE_CLK_PERIOD))
$(eval $(call VIEW_RULES,$(ECO_VARIANT),$(ECO_RESULTS),$(FLOW_ROOT)/constraints/heather_aqm_b_func.sdc $(FLOW_ROOT)/constraints/heather_aqm_crossings.sdc,))

views: views-$(ECO_BASE_VARIANT) views-$(ECO_VARIANT)
